Spare cells at both levels
==========================

Both levels were built with spare cell islands (Floorplan, Spare cells) on
commit 7bcc9f9, in one make call of the flow at four threads, and compared
with the same flow on commit b1197c6, which has no spares, built into a
folder of its own. The top of each build stands on its own partition's views.

::

    make finish-clutter_partition abstract-clutter_partition finish-presence_engine THREADS=4
    make ci-floorplan ci-flow-results equivalence eco-test spare-picture
    python3 scripts/outline_figures.py --build build

.. image:: 022-clutter_partition-spares.png
   :width: 640

The picture shows the partition's 40 islands among its five SRAMs, with every
other standard cell left out (``make spare-picture``). The top's picture,
``022-presence_engine-spares.png``, frames T with its eight islands and the
port strip with its own.

Islands placed after global placement
-------------------------------------

The script first put the islands in after global placement, fixed, so that
legalization moved the placed logic out of their way. The first grid had no
clearance around the SRAMs and put two lines of islands against the SRAM pin
bands of the partition. That partition routed clean and ended at +0.082 ns
of setup and +0.029 ns of hold. With the 40 um clearance, the second grid
ended at -0.408 ns, with 47 endpoints short of setup, and a repeat of the run
gave the same figures to the picosecond:

::

    Figure                       Before    Round 1    Round 2      After
    Worst setup slack (ns)       -0.561     -0.408     -0.408     -0.408
    Setup violators                  62         47         47         47

Every failing path runs from the normalizer's multiplier registers to its
stage registers, across the middle SRAM (``u_basis_sram_2``). The logic at
both ends lies right above and below it, at x 620 to 675 um. The SRAM blocks
Metal1 to Metal4, so the nets go round its east end, and the worst one, from
a slew buffer to an ``sg13g2_o21ai_1``, was routed over x 634 to 997 um and
y 243 to 706 um for 0.316 pF, where the layout without spares has 0.171 pF on
the same hop. The gate then took 0.496 ns. The ECO stage added cells but
could not move any, and stopped after its first round. The same family of
paths bounds the release at +0.032 ns in the flow, so any change of placement
near the SRAM's east end can tip it.

The grid needs no placed logic, so the islands now go in before global
placement, and the placer spreads the logic around them. Nothing is moved at
legalization, and the partition ended at +0.202 ns. The top built on that
partition meets timing too. When it was built on the views of the -0.408 ns
partition, its flow missed by 0.022 ns on ``scan_en`` into ``u_partition_3``,
whose setup in those views was 1.08 ns against 0.89 ns without spares.

Figures
-------

The partition's figures come from its logs and reports, the cell counts
from ``scripts/outline_figures.py`` on the final DEFs, setup at the slow
corner and hold at the fast one, both on the flow's extracted wires before
metal fill.

============================================ ================ ================ ================ ================
Figure                                       Partition,       Partition,       Top,             Top,
                                             no spares        spares           no spares        spares
============================================ ================ ================ ================ ================
Utilization at global placement              62.0%            62.9%            32.9%            33.3%
Spare cells, tie cells among them            0                1,440, 360       0                294, 73
Spare area (um2)                             0                17,563           0                3,573
Routed cells, fill left out                  52,650           53,807           8,867            9,240
Routed cell area (um2)                       842,353          855,789          210,004          213,306
Utilization, routed                          64.9%            65.6%            35.5%            35.8%
Clock tree cells                             1,203            1,225            503              525
Repair buffers                               3,911            3,498            2,116            2,142
Setup after the clock tree (ns)              +0.351           +0.512           +0.532           +0.590
ECO stage                                    128 added,       20 added,        nothing to fix   nothing to fix
                                             35 resized       2 resized
Final setup (ns)                             +0.032           +0.202           +0.357           +0.411
Final hold (ns)                              +0.032           +0.033           +0.063           +0.072
Router violations, routing and ECO           0, 0             0, 0             0                0
Detailed route wire (m)                      2.825            2.829            1.163            1.169
============================================ ================ ================ ================ ================

The top's synthesized cell area differs a little between the builds
(186,275 and 186,248 um2), because its synthesis reads the partition's timing
views. The spares take 2.24% of the partition's cells at global placement
and 1.92% of the top's, and the outlines do not change.

The final layouts hold the spares as placement made them. In both levels the
spare lines of ``2_place.def`` and ``5_final.def`` are the same, master,
place and status, and the final databases keep every spare FIRM and
dont_touch. By kind, in each level's ``5_final.def``:

======================= ====================== =========================
Cell                    ``clutter_partition``  ``presence_engine``
======================= ====================== =========================
``sg13g2_nand2_1``      160                    32
``sg13g2_nor2_1``       160                    32
``sg13g2_and2_1``       160                    32
``sg13g2_or2_1``        80                     16
``sg13g2_and3_1``       40                     8
``sg13g2_a21oi_1``      40                     8
``sg13g2_o21ai_1``      40                     8
``sg13g2_xor2_1``       40                     8
``sg13g2_mux2_1``       40                     8
``sg13g2_mux4_1``       40                     8
``sg13g2_inv_1``        80                     18
``sg13g2_inv_4``        40                     8
``sg13g2_buf_2``        40                     10
``sg13g2_buf_8``        40                     9
``sg13g2_dfrbp_1``      80                     16
``sg13g2_tielo``        320                    65
``sg13g2_tiehi``        40                     8
======================= ====================== =========================

The scan chains are as long as without spares: four of 1,522 flip-flops in
the partition, and 3,332 or 3,333 in each of the top's eight, with lockup
latches in chains 2, 3 and 6.

Checks
------

``make ci-floorplan`` passes: both placed layouts meet every floorplan item
(the top's utilization is open as before), both final layouts pass the
spare items, and the bad cases fail where they must. The spare items read,
on the final layouts:

::

    ok    spare islands: 40 of 40 planned, 1440 cells []
    ok    spare cells fixed: 1440 of 1440 []
    ok    spare cells outside placement blockages: 0 inside []
    ok    spare inputs on their island's tie cells: 2360 of 2360 []
    ok    spare outputs open: 1160 of 1160 []
    note  spare flip-flop clocks: a free-running clk leaf with fewer than 8 sinks lies within 119 um of the median island and 382 um of the farthest

    ok    spare islands: 9 of 9 planned, 294 cells []
    note  spare flip-flop clocks: a free-running axi_clk leaf with fewer than 8 sinks lies within 346 um of the median island and 2245 um of the farthest
    note  spare flip-flop clocks: a free-running clk leaf with fewer than 8 sinks lies within 45 um of the median island and 299 um of the farthest

The 2,245 um is the port strip's island, which holds no flip-flop.
``make ci-flow-results``, ``make eco-test`` (the broken partition repaired
from -1.521 to +0.060 ns, no spare among its changes), ``make
own-checks-test``, ``make equivalence`` (both levels EQUIVALENT) and ``make
scan`` (SCAN PASS at both levels, the top's chains 3,332 and 3,333 long) pass
on this build.

Sign-off's design and logic groups and its early run pass at both levels on
this build, with no entry for the spares. The structure check finds no
constant output, unread input or undriven net among them, since a spare's
output drives nothing:

::

    signoff run signoff/clutter_partition.toml --only design,logic -j 4 --out build/signoff/spare-logic
    SIGNOFF PARTIAL clutter_partition (not signed off): 6 passed; not applicable: frozen; ...
    signoff run signoff/presence_engine.toml --only design,logic -j 4 --out build/signoff/spare-logic-top
    SIGNOFF PARTIAL presence_engine (not signed off): 6 passed; not applicable: frozen; ...
    signoff run signoff/clutter_partition.toml --early build/clutter_partition/2_place.def --out build/signoff/spare-early
    signoff run signoff/presence_engine.toml --early build/presence_engine/2_place.def --out build/signoff/spare-early-top

The partition's rtl check rests 111 of 19,708 compare points on random
cycles (109 in release 1.2), all in the lane's inverse square root and its
datapath.

Not run
-------

No whole sign-off run was made on these layouts, so timing, electrical,
layout, decks, power and drop are the flow's own figures or unchecked. The
repair report (``make repair-report``) needs a sign-off run's parasitics and
power and was not run, so the repair buffers above are the outline figures'
count. A whole run's record check will miss on the cell counts against
``runs/signoff.csv``, which holds release 1.2 without spares. Flat timing and
the clock report were not run.
