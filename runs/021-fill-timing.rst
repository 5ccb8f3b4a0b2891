Timing of the filled layouts
============================

Sign-off extracts the final layout without its metal fill, and the flow read
its final timing before the fill too, so no run showed that the layout which
goes to the foundry meets timing. On release 1.2's partition the flow's own
extraction of the filled layout read setup at -0.007 ns (run record 016).
This record finds where the fill takes its time, changes the fill there, and
adds a check of the filled layouts to ``make signoff``.

All figures below come from release 1.2's layouts of both levels (commit
3d01b59, record 019), copied into a worktree build folder. Only the finishing
step was run again. Each layout was extracted with the flow's rules and
corner scaling (``flow/common/extraction.tcl``), with setup at the slow corner
and hold at the fast one, worst over all path groups.

Cause
-----

Fill is drawn up to 0.42 um beside every wire on Metal1 to Metal5, in squares
of 1 to 5 um, and it covers the open parts of the layers above and below each
wire. It adds 4.2% to the partition's wire capacitance (489.6 to 510.1 pF)
and 6.4% to the top's (197.2 to 209.9 pF), where the top's sparse rows leave
more room for it. Timed with and without the fill on the same layout:

===================================  =========  ==========  ========  ==========
Figure                               Partition  Partition   Top       Top
                                     no fill    filled      no fill   filled
===================================  =========  ==========  ========  ==========
Setup, slow (ns)                     +0.032     -0.007      +0.357    +0.274
Hold, fast (ns)                      +0.032     +0.027      +0.063    +0.071
Most setup lost at an endpoint (ns)             0.23                  0.26
===================================  =========  ==========  ========  ==========

The partition's worst path (``carry_q[13]`` of the normalizer's first
multiplier to ``g_stage[0].pair_q[10]``) lost 0.039 ns. Of that, 29 ps are
its data path, a picosecond or two at each of 23 stages, and the rest is the
clock. The tree's upper nets gained 6 to 9% (``clknet_leaf_2_clk`` 286.7 to
309.1 fF), the launching branch came 45 ps later and the capturing one about
35 ps later. Over all endpoints the loss grows with the path's length, up to 0.23 ns on
the partition and 0.26 ns on the top, on paths with more than 0.5 ns in hand.
It stays under 0.07 ns for every path with less than 0.2 ns of slack before
fill.

The nets that lose most are lone wires on Metal4 and Metal5 in open parts of
the die, driven by small cells, where the fill closes in from both sides and
from below:

==================  ===================  ===============  ================================================  ========
Net                 Wire (um)            C, no fill to    Fill beside and over it                           Stage
                                         filled (fF)                                                        delay
==================  ===================  ===============  ================================================  ========
``_31022_``         Metal5 174, Metal4   22.9 to 28.4     Metal5 fill 0.52 um away along 108 um, squares    +58 ps
                    66                                    of 1 to 5 um. Metal4 fill under 100 um of the
                                                          Metal5 wire, Metal3 and Metal5 fill on 50 and
                                                          48 um of the Metal4 wire
``_00387_``         Metal4 54            6.9 to 8.2       mostly Metal4 fill beside it and Metal5 above     +19 ps
``_03492_``         Metal4 107, Metal5   28.3 to 29.5     Metal5 fill 0.43 um away along 12 um, Metal5      +14 ps
                    52                                    fill over 49 um of the Metal4 wire
==================  ===================  ===============  ================================================  ========

Fill on one layer at a time shows which layers cost the time. Metal4 is the
densest fill and lies over the Metal3 wiring and under the Metal5 wiring:

=========================  ===========================  ============================
Fill layer                 Setup with this layer's      Setup with every layer's
                           fill alone (ns)              fill but this one (ns)
=========================  ===========================  ============================
Metal1                     +0.032                       -0.007
Metal2                     +0.029                       -0.004
Metal3                     +0.029                       -0.004
Metal4                     +0.005                       +0.015
Metal5                     +0.024                       -0.003
=========================  ===========================  ============================

Fill beside a wire on its own layer and fill on the layers above and below
were told apart in two ways. Fitted over all nets, the capacitance that each
layer's fill adds splits into 24% beside wires of the same layer and 76% on
the layers above and below (partition), and almost all of it above and below
on the top. On the critical nets, keeping the fill 1.26 um from their wires
on their own layer alone took the worst setup from -0.007 to +0.009 ns, and
keeping it off their footprint on the next layers alone took it to +0.029
ns. The fill at 0.42 um beside a wire costs about a third of the loss, the
fill above and below about two thirds.

How much fill is needed
-----------------------

The kit asks for 35% to 60% of every metal layer over the die, and 25% to 75%
in every 800 um window. The kit's density deck (``run_drc.py
--density_only``) on release 1.2's partition GDS read:

========  ===================  ================  ================
Layer     Drawn alone          With fill         Fill shapes
========  ===================  ================  ================
Metal1    29.9%                44.5%             71,748
Metal2    15.2%                39.1%             93,391
Metal3    19.9%                38.0%             67,314
Metal4    18.0%                47.8%             87,900
Metal5    16.2%                50.8%             93,530
========  ===================  ================  ================

The drawn figures are measured from the same GDS without its fill shapes.
Metal2 and Metal3 are only 3 to 4 points above the kit's minimum, so their
fill can't be cut much, while Metal4 and Metal5 have 13 to 16 points to
spare. The deck passed every metal rule and failed only TM2.c, since the
partition leaves TopMetal2 to the top.

Fix
---

Wider spacing in the fill rules alone does not fit the density (estimated
here as the drawn area plus the fill's). Fill kept 0.84 um from every wire left Metal2 at 31.8%, and 1.26 um on Metal4 and
Metal5 left them at 34.9% and 34.8%. On Metal4 and Metal5 alone, 1.0 um kept
36.9% on Metal5 and brought setup only to +0.010 ns. Less fill at the same
spacing (1.26 um between fill squares on Metal4 and Metal5) brought it to
-0.0003 ns, because the fill next to the wires stays.

The loss only matters on the few nets whose paths have little slack, so the
fill now keeps clear of those alone (``flow/common/metal_fill.tcl``). Nets
whose driver has under 0.15 ns of setup slack before fill get no fill within
1.26 um beside their wires and within 0.84 um of their footprint on the next
layer up and down. The keep-outs are drawn as special wires of a scratch net,
which the fill treats as any other wire, and the net is removed after the
fill. The limit of 0.15 ns follows from the loss above: no path with more
slack than that kept less than 0.12 ns after fill. On the partition 255 nets
are kept clear, and on the top none, since its worst net has 0.357 ns. The
finishing step now also writes the filled layout's timing
(``reports/5_final_filled_setup.rpt`` and ``_hold.rpt``).

The same layouts, finished again::

    metal fill: 255 nets under 0.15 ns kept clear by 7921 keep-outs

    clutter_partition: 5_final.odb, 410423 fill shapes, clutter_partition.sdc
          Corner   Check    Worst (ns)   TNS (ns)    Failing
    pass  slow     setup        +0.041      0.000          0
    pass  fast     hold         +0.036      0.000          0
    presence_engine: 5_final.odb, 1130619 fill shapes, presence_engine.sdc
          Corner   Check    Worst (ns)   TNS (ns)    Failing
    pass  slow     setup        +0.274      0.000          0
    pass  fast     hold         +0.071      0.000          0

The filled partition now reads 9 ps better than before fill. The kept-clear
paths lose almost nothing, and the fill on the clock tree still delays the
capturing branch of the worst path a little more than the launching one.
That share can go either way on another layout, so the check below holds the
result on every build.

=================================  ==================  ==================
Figure                             Release 1.2         Fill kept clear
=================================  ==================  ==================
Partition setup / hold, no fill    +0.032 / +0.032     +0.032 / +0.032
Partition setup / hold, filled     -0.007 / +0.027     +0.041 / +0.036
Top setup / hold, no fill          +0.357 / +0.063     +0.357 / +0.063
Top setup / hold, filled           +0.274 / +0.071     +0.274 / +0.071
Partition fill shapes              413,883             410,423
Partition Metal1 to Metal5 with    44.5, 39.1, 38.0,   44.5, 39.1, 37.9,
fill                               47.8, 50.8%         47.3, 50.6%
=================================  ==================  ==================

The kit's density deck passed every metal rule on the refilled partition's
GDS, global and in the 800 um windows, and again failed only TM2.c.

Check
-----

``make filled-timing`` (``scripts/filled_timing.tcl``) times each level's
``5_final.odb`` as above and fails on negative setup at the slow corner, on
negative hold at the fast one, and on a layout with no fill. It runs in
``make own-checks`` and so in ``make signoff``. On release 1.2's filled
partition it failed::

    FAIL  slow     setup        -0.007     -0.007          1
    pass  fast     hold         +0.027      0.000          0

``make filled-timing-test`` fails it twice more on the refilled partition,
with 0.3 ns more clock uncertainty (``tests/cases/filled_timing_tight.sdc``)
and on the layout before fill::

    FAIL  slow     setup        -0.259    -21.276        299
    FAIL  fast     hold         -0.264   -889.814       9069
    FAIL  clutter_partition: no metal fill in build/clutter_partition/4_eco.odb

What was not run
----------------

Sign-off was not run on the refilled layouts. It reads them without fill, so
its timing can't change, but its DRC reads the GDS with the fill. Its
reports of record 019 say "density was not checked" at both levels, because
``[decks] density`` is not set, so the density figures here come from the
kit's deck run by hand. The shift mode is not timed with fill. The views
come from the ECO database and are unchanged.
