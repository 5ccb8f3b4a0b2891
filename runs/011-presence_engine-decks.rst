Top GDS with each cell once
===========================

No whole sign-off run of the top had ended before this record. The decks'
first step, which holds the GDS to the layout database, ran for hours on
one core in records 009 and 010, and the kit's own decks run on the top GDS
did not end either. This record finds the cause in the top's GDS, fixes the
merge that wrote it, and judges the top's DRC and LVS. The layout is that of
record 010 (the same ``5_final.def``, byte for byte); only the GDS changed.

::

    signoff run signoff/presence_engine.toml --only decks -j 3 --out build/signoff/top-decks-s1
    signoff run build/decks-exp/nofill.toml --only decks -j 3 --out build/decks-exp/out
    signoff run build/decks-exp/merged.toml --only decks -j 3 --out build/decks-exp/merged-out
    make gds-presence_engine
    signoff run signoff/presence_engine.toml -j 6

The two scratch configurations are copies of ``signoff/presence_engine.toml``
whose ``[files]`` point at a copy of the top without its metal fill (DEF
without ``FILLS``, GDS without the fill cell) and at the GDS that the new
merge wrote.

.. image:: 010-presence_engine-layout.png
   :width: 480

The layout picture is record 010's, since the layout is the same.

Measurements
------------

Both decks runs on the GDS of record 010 were started at the beginning of the
session, one on the layout as built and one on the copy without metal fill.
Both were still in the first step after 95 and 93 minutes and were then
stopped, so the fill was not the cause. We compared the two levels' GDS
files:

====================================== ===================== =====================
Figure                                 ``clutter_partition`` ``presence_engine``
====================================== ===================== =====================
Cells in the GDS                       211                   291
Blocks placed                          none                  ``clutter_partition`` x 4, one cell
Standard-cell instances in the top     119,900 with fill     41,080 with fill cells
Metal fill shapes in the top cell      433,480               1,151,100
Metal fill shapes, Metal1 to Metal5    73 to 97 thousand     225 to 241 thousand
``RM_IHPSG13_1P_256x64_c2_bm_bist``    109 instances,        218 instances,
                                       1,285 shapes          2,570 shapes
``RM_IHPSG13_1P_COLUMN_64``            6 instances           18 instances
``RM_IHPSG13_1P_BITKIT_CELL``          5 instances           15 instances
``sg13g2_inv_1``                       44 shapes             88 shapes
====================================== ===================== =====================

The partition's cells and SRAM equal the kit's. In the top, every cell that
more than one input file defines holds the content of all of them. The
merge step (``write_gds`` with the standard cells, both SRAMs and the
partition as inputs) adds a cell's shapes and instances from each file
that defines it. The partition carries its own copies of the standard cells
and of the 256x64 SRAM, and the kit's 256x16 SRAM defines 65 cells of the
bit array under the same names as the 256x64 SRAM but with other content.
So the top's standard cells came twice, and the SRAM hierarchy two or three
times at each of its levels. Flattened, the presence map held hundreds of
times its bit cells, and a GDS with two SRAMs' versions of one cell drawn on
top of each other is wrong in itself.

The decks' first step flattens everything but the database's own cells into
the top cell, layer by layer. We timed that flattening on the two GDS files
(Python with the kit's layer set, outside sign-off):

============================================== ==========
Case                                           Time
============================================== ==========
Partition GDS, all 40 layers                   24 s
Top GDS of record 010, partitions taken out,   175 s
Metal1 alone
Same, presence map taken out as well           8 s
Top GDS with each cell once, all 45 layers     123 s
============================================== ==========

Fix
---

``tools/gds.tcl`` now writes the top with its own cells and the standard
cells only, and ``scripts/merge_gds.py`` adds the two SRAMs and the
partition. It takes a cell that is already there when its content is equal,
keeps a same-named cell of other content under a new name, and fails if a
merged SRAM or block differs from its source file or a placed cell has no
layout. On the top it reports::

    presence_engine: 3 cells filled from 3 layouts, 65 renamed
      lvsres_db_0x0283509a from .../RM_IHPSG13_1P_256x16_c2_bm_bist.gds differs from the cell of that name already merged, kept as lvsres_db_0x0283509a$1

All 65 renamed cells are the 256x16 SRAM's own, and the partition merged
with none renamed. The SRAM cell now holds 109 instances and 1,285 shapes,
as in the kit, and the GDS is 196.5 MB against 200.4 MB. The partition's
GDS is unchanged. ``make own-checks-test`` runs the merge on generated
cases: a block's copy of a macro is kept once, a same-named bit cell of
other content is renamed, and a placed cell that no file gives fails.

Results
-------

On the GDS with each cell once, the decks group alone held the GDS to the
database in about four minutes, and both decks passed:

::

    PASS  lvs          12 of 12 items passed, 1571 s
            note: black boxes, not checked inside: clutter_partition (passed in build/signoff/clutter_partition/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2259 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,122: the extra rules were run
            note: density was not checked

The top has 9,122 cells, so the kit's extra rules ran too, although the
configuration leaves them out. With ``make gds-presence_engine`` writing the
same GDS, the top's first whole sign-off run then ended in 37 minutes, with 29
checks passed:

::

    PASS  slack        45 of 45 items passed, 183 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  lvs          12 of 12 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 2060 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.4857e+07 (at most 1.482e+07)
    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_update_cycles
    figures: bench_update_cycles=16 synth_cells=6455 die_area_um2=1.4857e+07 ... setup_slack_ns=0.049851 hold_slack_ns=0.090961
    SIGNOFF FAIL presence_engine (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, faults

The run read the pending list as it stood when it started, with the two
decks rows that this record removes and without the die-area goal. The
goal's row is now listed (Floorplan, Sizes and margins), and a run of the
bench group with ``--record`` wrote the one missing figure. Timing, power and
the drop are those of record 010, since the layout is the same.

============================= ================== ==================
Figure                        Record 010         This record
============================= ================== ==================
Decks' first step             over 3.5 h, no end about 4 min
Top DRC                       not judged         pass, 0 markers
Top LVS                       not judged         pass
Top whole sign-off run        none ended         37 min, FAIL on goals and record
Setup, hold (ns)              +0.050, +0.091     +0.050, +0.091
Top GDS                       200.4 MB           196.5 MB
============================= ================== ==================

Narrow T
--------

To bring the bounding box under its goal we built the top once more on a
scratch folder with T at 791.04 um, the presence map 3.28 um from each
partition (``build/trial-narrow-t``). The box came to 5,445.12 x 2,721.60 um,
or 14,819,439 um2. The flow's slack was +0.285 and +0.090 ns, and the router
ended with no violation, but the global route reached zero overflow only
after the partitions' clock net gave up its wide-wire rule, and the
congestion map of its guides failed with nine Metal4 edges over their
tracks on T's west side (the worst 15 of 13 tracks at x 2340.0 to 2347.2,
y 972.0). The change was not kept (Floorplan, Sizes and margins).

Not done
--------

* The mutants check passes, with four survivors. Station 3's ``link_first``
  and the Booth digit are the ones argued unreachable before. The credit
  counter phase in the partition's memory sequencer is known. The zone
  accumulator's ``init_active`` stuck at 1 keeps the zone table enabled,
  which only costs power, so no function test can see it. No new test was
  written for it.
* The stand-in decks (``make decks-standin``) were not run again.
* The scratch runs of the first two decks groups were stopped, not ended.
