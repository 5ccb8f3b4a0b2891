Release 1.0
===========

Release 1.0 is commit 35a52ac, built once from a clean checkout. The layout of
both levels is that of records 010 and 011: the same DEF and the same GDS,
byte for byte (top GDS md5 e2a02b61, partition GDS md5 e950472b), as the
working build that those records judged.

::

    git clone . ../release && cd ../release
    make signoff
    make view-table
    signoff run signoff/clutter_partition.toml --release -j 4 --out build/signoff/release-clutter_partition
    signoff run signoff/presence_engine.toml --release -j 4 --out build/signoff/release-presence_engine
    make latency

``make view-table`` is ``make views`` without its first step, the flow, which
``make signoff`` had just run; it and both release runs started once the
partition's whole run had ended, beside the top's.

.. image:: 010-presence_engine-layout.png
   :width: 480

Verdicts
--------

``make signoff`` started at 08:08. The partition's whole run ended at 09:17
and the top's at about 10:00:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN presence_engine (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The release runs ended at 09:54 and 10:04. The partition meets every
release bar. Its release leaves out the kit's extra rules, as a release of
over 10,000 cells does, where its whole run had run them. The top fails on
its one open item, since a release allows none:

::

    SIGNOFF PASS clutter_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.4857e+07 (at most 1.482e+07) [open: 14,857,323 um2 against at most 14,820,000 (0.25% over). ...]
    SIGNOFF FAIL presence_engine (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Then ``make signoff`` went on to the project's own checks. Flat timing and
the clock report passed, and the TopMetal2 spacing check stopped the make:

::

    check_tm2_spacing: build/presence_engine/presence_engine.gds has 2 top cells; name one with --top
    TM2 SPACING FAIL

The release GDS held one via cell of the 256x16 SRAM, ``viagen34_CDNS_7564811192549``,
placed nowhere. The merge had added it before it found that the SRAM cell
above it equalled one already merged under other child names. It adds no
shape to the top, so sign-off's decks, which read the named top cell, were
not touched, but a GDS for integration must have one top cell. The merge
now leaves such cells out and fails on a second top cell (commit a1ad235).
The rest of the own checks were then run in the release build with ``make
-k own-checks outline-figures scan xcheck equivalence``. All passed but the
TopMetal2 check, which failed again on the same GDS:

======================= ==================================================
Check                   Result in the release build
======================= ==================================================
flat timing             pass, func +0.086 / +0.040 ns, shift +17.639 / +0.040 ns
clock report            pass
TopMetal2 spacing       fail, two top cells in the GDS
IR drop of both levels  pass, as in record 010
congestion map          pass, no edge over 100%
outline figures         written, as in the floorplan document
scan shift              pass at both levels
four-state reset check  pass at both levels, RTL and netlist
equivalence             equivalent at both levels
======================= ==================================================

After the merge was mended (commit a1ad235), ``make gds-presence_engine``
wrote the top's GDS with one top cell in the working build, the TopMetal2
check passed on it (0 places) and the top's whole run on it gave the same
verdict:

::

    merge: presence_engine: 3 cells filled from 3 layouts, 65 renamed, 1 placed nowhere left out
    SIGNOFF OPEN presence_engine (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Figures
-------

=================================== ===================== =====================
Figure                              ``clutter_partition`` ``presence_engine``
=================================== ===================== =====================
Setup slack, slow corner            +0.312 ns             +0.050 ns
Hold slack, fast corner             +0.065 ns             +0.091 ns
Flat setup and hold, func           n/a                   +0.086 ns, +0.040 ns
Power, workload, typical corner     36.5 mW               156.9 mW (four
                                                          partitions included)
Cell area                           859,744 um2           212,820 um2
Die bounding box                    2,075,906 um2         14,857,323 um2
DRC markers, LVS                    0, pass               0, pass
=================================== ===================== =====================

Both GDS files of the clean build equal those of the working build.

Exit criteria
-------------

The latency simulation reads the internal registers of the RTL top and
measures each partition's beat and result latency and each lane's loop:

::

    u_partition_0: cube input to link input 3 cycles (38 beats), result output to accumulator input 2 cycles (4 results)
    u_partition_0.g_lane[0]: update start to basis written at most 27 cycles (36 updates)
    ...
    u_partition_3: cube input to link input 3 cycles (38 beats), result output to accumulator input 2 cycles (4 results)
    u_partition_3.g_lane[0]: update start to basis written at most 27 cycles (36 updates)
    BENCH PASS

Every partition takes its beats 3 cycles after the cube input register and
returns its results 2 cycles before the accumulator's input register, equal
on all four and within the 4 cycles that the specification allows. The lane
loop closes within 27 of its 32 cycles. The bench measures 16 cycles per
cell-chirp update per lane in the sustained workload run.

Views
-----

``make view-table`` wrote 26 views into ``build/views/`` and read them back.
The table in the integration notes is its ``views.rst``, copied unchanged.

::

    outline: 8 vertices, 9,248,595.6 um2 of a 5459.04 by 2721.6 um box, 3 OVERLAP rectangles read back
    supply pin VDD: 180 shapes in the layout (180 TopMetal2), 180 in the LEF
    supply pin VSS: 203 shapes in the layout (20 TopMetal1, 183 TopMetal2), 203 in the LEF
    pins: 238 in the layout (236 signal), 238 read back; widest gap between a pin and its edge 0.24 um
    routing trial: trial nets 236 routed 236 violations 0
    presence_engine_slow: 236 ports, 456 arcs (168 Reg Clk to Q, 138 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 142 setup, 2 width)
    views check: PASS
    sdc check: PASS

The partition's views and both levels' SDC views in func and shift passed
their read-back as well.

Budgets, bus plan and pin order
-------------------------------

``make pin-order`` on the release layout writes ``doc/cube_pin_order.rst``
unchanged, and ``scripts/bus_wiring.py`` gives the bus plan's figures
unchanged, since the DEF is the one they were measured on. The port budgets
follow from the SDC files, which did not change.

Not done
--------

* The design is not signed off: the top's die-area goal stays open.
* ``make signoff`` itself stopped at the TopMetal2 spacing check on the
  stray top cell. The release GDS carries that cell. It is mended from
  commit a1ad235 on, and the mended GDS was judged by a whole run in the
  working build, not by a second clean build.
* The own checks after the TopMetal2 check ran only in the later ``make -k``
  in the release build, and the TopMetal2 check was run again on the mended
  GDS of the working build (0 places, pass).
* The SoC-side checks of the views are our own read-back: no other tool of
  an SoC flow loaded them.
