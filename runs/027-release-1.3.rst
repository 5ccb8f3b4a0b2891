Release 1.3
===========

Release 1.3 is commit 6aa7525, built once from a clean checkout. It carries
the spare cells of both levels, the link restart as a metal-only ECO on the
base partition's spare cells (run record 024), the per-corner hand-off SPEF
(record 020), the fill kept clear of near-critical nets (record 021) and the
partition's clock nets kept off the middle SRAM (record 023). The base
layouts keep release 1.2's RTL. All four GDS files equal those that record
026 signed off byte for byte, so the figures that ``runs/signoff.csv``
holds, recorded for these layouts in record 026, are those of the release,
and the record check passed against them in every run of this build:

======================== ================================
GDS                      MD5
======================== ================================
Base partition           e295c0724f0b5c16d0e2b938be009f29
Base top                 6ebf0bef50dee64fae314d54932366db
ECO partition            ef981badc5db054cafdab47b7bf9b04b
ECO top                  937245435e59f133acfbc2147b3065c9
======================== ================================

::

    git clone <repository> rel13 && cd rel13
    make signoff
    make views VIEWS_FROM=build/eco
    signoff run signoff/clutter_partition_eco.toml --release -j 6 --out build/signoff/release-clutter_partition
    signoff run signoff/presence_engine_eco.toml --release -j 6 --out build/signoff/release-presence_engine

``make signoff`` started at 09:31 (UTC, 26 December 2026). It built both
base levels, ran the ECO and merged the four GDS files by 09:39, at four
threads. The partition's release run started once the partition's whole run
had ended, and the top's release run once the top's whole run had ended.
``make views`` followed ``make signoff``.

The clone stood in a folder with no lock files beside it, so the whole runs
of both levels give the lock check as not applicable. The first start of the
partition's release run was stopped after 45 s, the lock files were put
beside the clone, and the run started again from the beginning. The release
runs of both levels and ``signoff lock`` in the clone compared them and
passed.

.. image:: 027-presence_engine-layout.png
   :width: 480

The partition of the release, with the 59 spare cells that the ECO took and
the nets it routed (``SPARES_USED=1 make spare-picture FLOW_BUILD=build/eco``
in the release build):

.. image:: 027-clutter_partition-eco.png
   :width: 480

Verdicts
--------

The partition's whole run ended at 10:40, and its release run, which leaves
out the kit's extra rules for over 10,000 cells, at 11:09::

    SIGNOFF PASS clutter_partition_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS clutter_partition_eco: 31 passed; not applicable: rebuilt, levels, faults

In both, the frozen check found no change in placement, base layers, pins,
pin order or outline against the base partition of the same build, and the
goals of no cell added, removed, resized or moved passed::

    PASS  frozen       5 of 5 items passed, 601 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 170, with no bound
    PASS  record       14 of 14 items passed, 0 s

The top's whole run ended at 11:17 with every check passed but the frozen
check and the goals on its cell figures, both listed in ``signoff/pending``
as tool rows (record 026)::

    OPEN  frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        2 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN presence_engine_eco (not signed off): 29 passed; open: frozen, goals; not applicable: lock, rebuilt, faults

The top's release run, which allows nothing open, ended at 11:53 and failed
on the same two rows, every other check passing::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  bench        7 of 7 items passed, 375 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 1885 s
    PASS  mutants      2 of 2 items passed, 2149 s
    ERROR goals        2 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL presence_engine_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

So the partition of release 1.3 is signed off in both its whole and its
release run. The top with it passes every check that judges the layout, the
timing, the power and the function, but it is not signed off: the frozen
check stops on a final layout equal to its start, which is what an ECO
confined to the partition leaves at the top, and the release run allows no
open item. ``make eco-top-check`` (in ``make eco-layout``) compares the
top's final DEF with the base's byte for byte in its place, and its bad
case, one cell moved by a site, fails as it must. The frozen check was
tried again alone (``--only frozen``) just before the release build, on the
layouts of record 026, and stopped with the same message.

After the release runs, the base layouts of the same build had whole runs of
their own (``signoff/LEVEL.toml``, 12:08 to 13:41), with the record check
against record 026's figures::

    SIGNOFF PASS clutter_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS presence_engine: 30 passed; not applicable: lock, frozen, rebuilt, faults

So the base that the frozen check of the partition compares with is signed
off in this build too (setup +0.400 / +0.262 ns, hold +0.029 / +0.072 ns,
129.67 mW in all).

Some figures of the whole runs::

    clutter_partition_eco: synth_cells=46948 cell_area_um2=8.6471e+05 wire_length_um=2.8094e+06
      power_mw=29.883 setup_slack_ns=0.39645 hold_slack_ns=0.029253
    presence_engine_eco: synth_cells=6445 cell_area_um2=2.1267e+05 wire_length_um=1.1701e+06
      power_mw=129.78 setup_slack_ns=0.26067 hold_slack_ns=0.071548

The partition's mutant survivors are those of record 026 (18, 19 and 20 by
proofs, 92 and 103 by the lane gating test), and its rtl check rests 89 of
19,711 compare points on 20,000 random cycles, all of them the square root's
correction registers. The top's draw caught 26 of 30 mutants and 17 of 20 in
control logic. Its survivors 20, 26, 33, 97, 100 and 107 are the changes
that the project's tests and proofs answered on release 1.2's draw, under
other numbers, and each was seen to fail its test on the ECO's RTL after the
release build. Survivor 13 is new: the beat router's ``reload_pending_q``
never set, which only a cut frame shows. The restart test fails with it at
frame 5, and ``make restart-test-mutant`` (commit 948dffc, after the release
commit) keeps that run (Checks beyond sign-off, Mutant survivors). Written in
another form than the draw's, mutant 100 made the latency simulation run on
without end, which commit 61cc1df turns into a failure after 60,000
cycles.

Own checks
----------

``make signoff`` then ran the project's own checks on the ECO's layouts in
the same build and ended at 11:43 with exit 0:

======================= =========================================================
Check                   Result in the release build
======================= =========================================================
flat timing             pass, func +0.266 / +0.029 ns, shift +17.630 / +0.029 ns
clock report            pass
TopMetal2 spacing       pass, 136 wide shapes, none closer than 5 um
IR drop of both levels  pass, VDD 0.23 + 1.84 = 2.07 mV, VSS 0.20 + 1.37 = 1.57 mV
                        against 36 mV
congestion map          pass, no edge over 100%; 8.39% of the horizontal and
                        0.46% of the vertical edges over 80%
filled timing, base     pass, partition +0.242 / +0.026 ns, top +0.111 / +0.083 ns
filled timing, ECO      pass, partition +0.239 / +0.026 ns, top +0.111 / +0.083 ns
outline figures         written, as in the floorplan document
scan shift              pass at both levels, chains of 3,332 and 3,333
four-state reset check  pass at both levels, RTL and netlist
equivalence             the ECO's layouts equivalent to the patched RTL, both
                        levels
link restart test       pass on the patched RTL and on the ECO's final netlist;
                        fails on release 1.2's RTL as it must
======================= =========================================================

Views
-----

``make views VIEWS_FROM=build/eco`` ran from 11:43 to 11:54 and wrote the 26
views of the ECO's layouts into ``build/views`` and read every one back. The
top's LEF holds the L on its OVERLAP layer (8 vertices, 9,095,206.2 um2 of a
5,368.8 x 2,721.6 um box), 238 pins (236 signal), and its Liberty 456 arcs at
each corner; the partition's LEF 131 pins (129 signal) and its Liberty 222
arcs at each corner, each corner written in a session of its own. Each SPEF
read back at its own corner with the wire capacitance expected there (top
224.6, 200.6 and 176.5 pF at slow, typical and fast; partition 516.9, 461.5
and 406.1 pF). The SDC files written on the final layouts time every port
within 5.2 ps (top) and 0 ps (partition) of the committed ones.
``doc/views_table.rst`` is the generated table of this build.

A clean clone of the same commit passed CI's 34 steps in 47 minutes
(10:32 to 11:19), beside the release runs. A clean clone of commit cf99a7f,
which adds this record and the two test commits after the release commit,
passed all 35 steps, ``restart-test-mutant`` among them, in 46 minutes
(12:08 to 12:54).

Before and after
----------------

Release 1.2's figures are those of its release build (record 019).
Release 1.3's are those of this build: sign-off's whole runs, the flat
timing of ``make signoff``, and the floorplan figures of record 024
(utilization at global placement, with the spare cells; 62.0% and 32.9%
without). The partition's repair buffers are those of the repair report on
the base layout (record 026), which the ECO keeps.

=============================================  ======================  ======================
Figure                                         Release 1.2 (3d01b59)   Release 1.3 (6aa7525)
=============================================  ======================  ======================
Partition spare cells, with tie cells          0                       2,080 in 80 islands,
                                                                       59 used
Top spare cells, with tie cells                0                       214 in 9 islands,
                                                                       none used
Partition cell area, sign-off (um2)            842,353                 864,707
Top cell area, sign-off (um2)                  210,004                 212,666
Partition at global placement                  62.0%                   63.3%
Top at global placement                        32.9%                   33.2%
Partition repair buffers                       3,911                   3,565
Partition setup / hold, sign-off               +0.109 / +0.025 ns      +0.396 / +0.029 ns
Top setup / hold, sign-off                     +0.422 / +0.070 ns      +0.261 / +0.072 ns
Flat setup / hold, both levels                 +0.108 / +0.025 ns      +0.266 / +0.029 ns
Partition power, workload, typical             30.22 mW                29.88 mW
Power of the whole block, workload, typical    131.4 mW                129.8 mW
Partition and top outline                      unchanged               unchanged
=============================================  ======================  ======================

The partition gained 22,354 um2 of cells (2.7%). The spare cells with their
tie cells take 25,402 um2, so the rest shrank by about 3,000 um2, with 346
fewer repair buffers. Its setup slack grew from the clock nets kept off the
middle SRAM and the fill kept clear of near-critical nets; the ECO took 4 ps
of it at sign-off (+0.400 ns on the base layout, record 026). The top's setup slack fell with the
partitions' new clock insertion, which its tree balances against (record
026). The function differs from release 1.2 only in the link restart, and
every other test and check of the function passes as before.

Not checked
-----------

The SoC-level checks that need the SoC (the feed at the supply ring, the
notch's front end, timing into the SoC's registers) are outside this
release, as are test patterns and fault coverage. The two flip-flops that
the ECO took from the spares are on no scan chain. The open points stand in
the README's known weaknesses.
