Top clock tree power
====================

The top's own workload power rose from 10.16 mW in release 1.1 to 10.56 mW in
release 1.2, and the free-running ``clk`` tree carries all of it (2.31 to 2.71
mW). The tree serves the same sinks with the same latency and slew in both
releases. Release 1.2's tree is built from bigger cells, and most of the rise
is their own internal power. No single change between the releases explains
it. The tree builder answers small changes in its inputs with trees that
differ by up to 0.45 mW, and release 1.1 landed near the bottom of that range
and release 1.2 at the top. The largest of those inputs is the partitions'
clock insertion. The top's tree script and floorplan did not change between
the releases, and we leave them as they are.

How we measured
---------------

Power is measured as record 019 measured it: sign-off's power check on the
workload at the typical corner, summed over the top's own cells from its
per-instance table (``power/instances.tsv``). ``make clock-power``
(``scripts/clock_power.py``) splits the tree cells of the final DEF by tree,
size and role and adds up their internal and switching power from that table.
It also gives the routed clock wire per layer. The clock tree row of the
repair report (2.49 and 2.90 mW in records 015 and 019) holds all three trees,
of which the free ``clk`` tree takes 2.31 and 2.71 mW. Latency, skew and slew
are those of sign-off's clocks check. Three layouts were measured:

- Release 1.1, built again from commit d68402b in a worktree of its own. Its
  top GDS equals release 1.1's byte for byte (md5 0dd0a17c, record 014), and
  the per-instance table sums to 10.163 mW, as in record 015. The power check
  itself ended in an error because the partition's sign-off report was missing
  from that build. The table had been written by then, and it was read.
- Release 1.2, the release build of record 019 (10.556 mW).
- This branch at commit f395ccf, with the partition tree of record 023 and the
  spare cells of record 022. Sign-off's power check passed at 10.294 mW. Its
  figure is the top alone, because the check did not take the partitions'
  power from their report.

What changed in the tree
------------------------

==================================================  ======================  ======================  ======================
Free ``clk`` tree                                   Release 1.1             Release 1.2             This branch
==================================================  ======================  ======================  ======================
Top's own power (mW)                                10.163                  10.556                  10.294
Free ``clk`` tree power (mW)                        2.308                   2.706                   2.381
Internal / switching (mW)                           0.919 / 1.390           1.236 / 1.470           0.924 / 1.457
Pin / wire capacitance, typical (pF)                3.40 / 3.04             3.78 / 3.03             3.77 / 2.98
Cells                                               168                     175                     233
buf_1, buf_2, buf_4, buf_8, buf_16, inverters       5, 122, 8, 21, 12, 0    15, 18, 92, 34, 11, 5   18, 173, 18, 13, 5, 6
Leaves: cells, mW                                   136, 1.576              122, 1.645              178, 1.471
Single-load stages: cells, mW                       7, 0.064                25, 0.253               14, 0.095
Distribution: cells, mW                             23, 0.565               25, 0.718               37, 0.700
Branch to the partitions: cells, mW                 2, 0.103                3, 0.091                4, 0.115
Cells from the port to a register (mean)            0 to 12 (11.8)          14 to 18 (17.0)         12 to 15 (14.8)
Clock pins (sign-off)                               2,315                   2,316                   2,315
Wire, Metal2 to TopMetal1 (mm)                      3.80, 3.68, 3.71,       4.07, 4.11, 4.49,       4.10, 4.02, 3.02,
                                                    8.16, 4.91              7.13, 4.62              6.89, 5.45
Wire, total (mm)                                    24.26                   24.42                   23.48
``axi_clk`` tree, cells behind clock gates (mW)     0.158, 0.031            0.176, 0.031            0.213, 0.032
Port registers' ``clk`` arrival, slow / typ (ns)    2.482 / 1.518           2.500 / 1.556           2.331 / 1.453
Clock skew, sign-off (ns)                           0.225                   0.097                   0.167
Worst register clock slew, typical (ps)             77.5                    75.0                    62.6
Partition's clock tree path, slow, min / max (ns)   1.432 / 1.577           1.008 / 1.942           1.204 / 1.820
Flow's final setup / hold (ns)                      +0.210 / +0.095         +0.357 / +0.063         +0.522 / +0.071
==================================================  ======================  ======================  ======================

The partition's clock tree path is the first entry of its slow timing view's
tables, at the smallest clock slew. The capacitances are those of sign-off's
typical SPEF on the nets that the tree cells drive.

The sinks are the same: 786 registers, 47 clock gates, the two SRAMs and the
four partitions on the free tree. So are the wire (24.3 and 24.4 mm, with a
little Metal5 traded for Metal4), the latency at the port registers (2.48 and
2.50 ns at the slow corner) and the slew (77.5 and 75.0 ps). The rise is 0.32
mW of internal power in the cells themselves and 0.08 mW of switching, which
comes from 0.38 pF more input pin capacitance. The wire capacitance stayed at
3.03 pF. Three things differ in the release 1.2 tree:

- Leaves. 92 of its 122 leaves are ``buf_4``, where release 1.1 drove 119 of
  136 leaves with ``buf_2``. A leaf of seven registers costs about 0.013 mW
  with ``buf_4`` and 0.009 mW with ``buf_2``.
- Single-load stages. 25 against 7, and nine of them are ``buf_8`` or
  ``buf_16`` driving one pin (0.175 mW together). Five of release 1.1's seven
  were ``buf_1`` and ``buf_2`` in one chain ahead of the register part of the
  tree.
- Depth and balance. Registers sit 17 cells below the port against 12. The
  tree is balanced more tightly (sign-off skew 0.097 ns against 0.225 ns). The
  partitions' clock pins are reached earlier, at 0.39 to 0.44 ns instead of
  0.57 to 0.60 ns at the slow corner (tree step estimate).

What made the builder do it
---------------------------

At the tree step, with wires estimated from placement, the ``clk`` tree power
comes out within 1 uW of sign-off's on both releases (2.309 and 2.705 mW). So
we rebuilt the tree from each release's placement and swapped one input at a
time. These were all the inputs that changed between the releases and reach
the tree step, namely the partitions' timing views, the via resistance in
``flow/common/rc.tcl``, the cell Liberty in ``flow/common/kit.tcl``, and the
placement, which follows the narrower partition. Each row is one tree build of
the unchanged ``flow/presence_engine/cts.tcl``, measured by the same estimate.
The skew is the builder's own, without the routing reserve that it adds.

=============  ===================================  ================  =======  =========
Placement      Flow scripts                         Partition views   mW       skew (ps)
=============  ===================================  ================  =======  =========
release 1.1    release 1.1                          release 1.1       2.309    194
release 1.1    release 1.1, vias of 1.2             release 1.1       2.309    194
release 1.1    release 1.1, cell Liberty of 1.2     release 1.1       2.249    134
release 1.1    release 1.1                          release 1.2       2.603    107
release 1.1    release 1.1, vias of 1.2             release 1.2       2.603    107
release 1.2    release 1.2                          release 1.2       2.705    74
release 1.2    release 1.2, vias of 1.1             release 1.2       2.370    116
release 1.2    release 1.2, cell Liberty of 1.1     release 1.2       2.618    154
release 1.2    release 1.2                          release 1.1       2.305    136
release 1.2    release 1.2, vias of 1.1             release 1.1       2.463    85
this branch    this branch                          this branch       2.368    110
this branch    this branch                          release 1.2       2.438    71
this branch    this branch                          release 1.1       2.421    91
=============  ===================================  ================  =======  =========

The partition views move the power the most. With release 1.2's views the 1.1
placement costs 0.29 mW more, and with release 1.1's views the 1.2 placement
costs 0.40 mW less. But on this branch's placement all three sets of views
give 2.37 to 2.44 mW. The via resistance changes the result by nothing on one
placement and by 0.34 mW on the other. The cell Liberty moves it by 0.06 to 0.09 mW. Over the
13 builds the same tree costs 2.25 to 2.71 mW. The tighter balance tends to
cost more, but not in every build.

The one input that changed in a systematic way is the partitions' insertion.
Release 1.2's partition clocks its SRAMs 0.45 ns early and its gated branches
later, so its views span 1.01 to 1.94 ns at the slow corner, where release
1.1's spanned 1.43 to 1.58 ns. The builder balances the top's registers
against the late end. It met that in release 1.2 by driving the partitions'
pins faster and by padding the register side, which produced the single-load
stages and the bigger leaves. Record 023 then pulled the partition's late tail
in (its views now end at 1.82 ns). This branch's tree came out at 2.38 mW,
near release 1.1. The swap above shows that the new views account for only
0.07 mW of that drop on this placement, so the rest falls within the builder's
spread.

The cause is neither ``flow/presence_engine/cts.tcl`` nor the floorplan.
Neither changed between the releases, and nothing in them made the tree
bigger. The inputs that did change come from the partition (its clock tree,
record 023) and from the shared RC and Liberty settings, which sign-off
correlation requires.

Ideas judged at the tree step
-----------------------------

We tried four changes to the top's tree script on release 1.2's placement and
views. None is delivered, because each costs latency, skew or slew to save
power:

===========================================  =======  ==================================================
Change                                       mW       Cost
===========================================  =======  ==================================================
the top's own sinks behind one buffer        2.500    registers 0.27 ns later (2.75 ns), 0.12 ns of skew
ahead of the tree
the same behind two or three delay cells     2.590,   registers 1.2 and 1.9 ns later, setup -0.42 and
                                             2.356    -1.10 ns after the tree step
the tree built without the partitions'       1.957    the top's registers spread over 0.60 ns, gated
insertion, own sinks behind one buffer                against free, and 0.85 ns ahead of the partitions
``buf_2`` at every leaf                      2.486    0.35 ns of slew at the registers (0.45 ns on this
                                                      branch's placement, 2.246 mW)
a skew bound of 0.3 ns instead of 0.15       2.474    registers 0.32 ns later, setup after the tree step
                                                      +0.231 ns instead of +0.532 ns
===========================================  =======  ==================================================

The builder builds every tree below a buffer of ours to the same target, so a
delay placed ahead of the registers only adds to their latency. A tree built
without the partitions' insertion is the cheapest at 1.96 mW, but it no longer
balances the registers behind the clock gates against the free ones.

Not checked
-----------

- The release 1.1 power check stopped with an error (no partition report in
  that build), and only its per-instance table was read. On this branch the
  partition's own power check passed (29.685 mW) but the top's check did not
  add it, so no whole-block figure is given here.
- The tree step builds of the swap table and of the ideas were taken no
  further than the tree step. Their power is the estimate, which matched
  sign-off on the two releases but was not compared on any other build.
- No sign-off timing was run on this branch's layouts. Its setup and hold in
  the table are the flow's own.
