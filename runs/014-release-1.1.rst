Release 1.1
===========

Release 1.1 is commit d68402b, built once from a clean checkout. The top has
the layout of record 013 (T 790.56 um, P0 on the gcell grid, supply pins only
at the feed points), and the partition is the one of release 1.0. Both GDS
files equal the working build's byte for byte (top md5 0dd0a17c, partition
md5 e950472b, the same as release 1.0's partition), and the top's GDS has one
top cell, ``presence_engine``.

::

    git clone . ../release && cd ../release
    make signoff
    signoff run signoff/clutter_partition.toml --release -j 4 --out build/signoff/release-clutter_partition
    signoff run signoff/presence_engine.toml --release -j 4 --out build/signoff/release-presence_engine
    make view-table

``make view-table`` is ``make views`` without its first step, the flow, which
``make signoff`` had just run. It and both release runs started once the
partition's whole run had ended, beside the top's.

.. image:: 013-presence_engine-layout.png
   :width: 480

Verdicts
--------

``make signoff`` started at 13:50. The partition's whole run ended at 14:54
and the top's at 15:30:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS presence_engine: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run ended at 15:30, and leaves out the kit's extra
rules, as a release of over 10,000 cells does, where its whole run had run
them:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The top's release run, which allows nothing open, ended at 15:42:

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS presence_engine: 31 passed; not applicable: frozen, rebuilt, faults

So release 1.1 is signed off at both levels, in both the whole and the
release runs.

Some lines of the top's whole run:

::

    PASS  slack        45 of 45 items passed, 222 s
    PASS  bench        7 of 7 items passed, 248 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  ir           2 of 2 items passed, 660 s
            note: static, with ideal supplies: VDD over its 90 pin shapes on TopMetal2; VSS over its 91 pin shapes on TopMetal2
    PASS  lvs          12 of 12 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2127 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=16 synth_cells=6455 die_area_um2=1.4818e+07 ... setup_slack_ns=0.25751 hold_slack_ns=0.10134

``signoff/pending`` holds one row, the top's utilization, which is the
project's own floorplan target and no item of the sign-off command.

Figures
-------

========================== ===================== =====================
Figure                     ``clutter_partition`` ``presence_engine``
========================== ===================== =====================
Setup slack, slow corner   +0.312 ns             +0.258 ns
Hold slack, fast corner    +0.065 ns             +0.101 ns
Die bounding box           2,075,906 um2         14,818,132 um2
Die-area goal              2,100,000 um2         14,820,000 um2
Power on the workload      36.5 mW               156.1 mW with the partitions
Synthesized cells          47,491                6,455
========================== ===================== =====================

The sign-off command's figures equal the working build's of records 012
(partition) and 013 (top), so the record check passed at both levels.

Views
-----

``make view-table`` wrote the 26 views into ``build/views`` and read them
back. The top's LEF holds the L on its OVERLAP layer (8 vertices, 9,235,749.6
um2 of a 5,444.64 x 2,721.60 um box) and 238 pins, and its Liberty 456 arcs
at each corner. The SDC files written on the final layout time every port
within 3.3 ps of the committed ones. ``doc/views_table.rst`` is the generated
table of that build.

Own checks
----------

``make signoff`` then ran the project's own checks in the same build and ended
at 15:47 with exit 0:

======================= ==================================================
Check                   Result in the release build
======================= ==================================================
flat timing             pass, func +0.279 / +0.040 ns, shift +17.636 / +0.040 ns
clock report            pass
TopMetal2 spacing       pass, 136 wide shapes, none closer than 5 um
IR drop of both levels  pass, VDD 2.14 mV, VSS 1.60 mV against 36 mV
congestion map          pass, no edge over 100%
outline figures         written, as in the floorplan document
scan shift              pass at both levels, chains of 3,332 and 3,333
four-state reset check  pass at both levels, RTL and netlist
equivalence             equivalent at both levels
======================= ==================================================

A clean clone of the same commit passed CI's 21 steps in 32 minutes.

Not checked
-----------

The SoC-level checks that need the SoC (the feed at the supply ring, the
notch's front end, timing into the SoC's registers) are outside this
release, as are test patterns and fault coverage. The mutant survivors that
sign-off lists and the other open points stand in the README's known
weaknesses.
