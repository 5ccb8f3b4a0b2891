Sign-off of the base layouts and the link restart ECO
=====================================================

Both levels were built once with release 1.2's RTL, the spare cells of
commit 34b109f, the partition's clock nets kept off the middle SRAM and the
fill kept clear of near-critical nets, at four threads. The link restart ECO
(run record 024) then ran on the base partition, and the top's base layout
was copied beside it with the ECO's partition merged into its GDS. Every
level had one whole sign-off run with ``--record``: the base layouts with
``signoff/LEVEL.toml``, the ECO's with ``signoff/LEVEL_eco.toml``, whose
``[frozen]`` section compares the final layout with the base's final DEF of
the same build. The two partition runs went side by side (about 70 minutes,
the DRC deck 65 minutes of each), then the two top runs (about 37 minutes
each).

A clean clone of commit 9d4f33b built the same base layouts and the same ECO
layouts byte for byte:

======================== ================================
GDS                      MD5
======================== ================================
Base partition           e295c0724f0b5c16d0e2b938be009f29
Base top                 6ebf0bef50dee64fae314d54932366db
ECO partition            ef981badc5db054cafdab47b7bf9b04b
ECO top                  937245435e59f133acfbc2147b3065c9
======================== ================================

Verdicts
--------

::

    SIGNOFF PASS clutter_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS clutter_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS presence_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL presence_engine_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, faults, record

The partition's frozen check found no change in placement, base layers,
pins, pin order or outline, and its goals of no cell added, removed, resized
or moved passed, with 170 nets rerouted by its count (the ECO's report counts
156, the nets whose pins changed)::

    PASS  frozen       5 of 5 items passed, 599 s
            placement 0 changes, base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 170, with no bound

At the top every check passed but the frozen check, which stopped::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

The top's layout after the ECO is the base top's final DEF byte for byte,
which is the point of an ECO confined to the partition, so the check refuses
to compare the file with itself, and the goals on its cell figures have
nothing to read. Both stand in ``signoff/pending`` as tool rows, and ``make eco-top-check``
(in ``make eco-layout``) compares the two DEFs byte for byte in their place.
Its bad case moves one cell by a site and must fail. A second whole run of
the top's ECO configuration with the rows listed (record check against this
record's figures) ended::

    OPEN  frozen       0 of 1 items passed, 10 s
    OPEN  goals        2 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN presence_engine_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

A release run of that configuration allows nothing open, so it will fail on
these rows as long as the command refuses the comparison.

Figures
-------

=============================================== ============== ============== ==============
Figure                                          Release 1.2    Base           ECO
=============================================== ============== ============== ==============
Partition setup / hold, sign-off (ns)           +0.109/+0.025  +0.400/+0.029  +0.396/+0.029
Partition power, workload, typical              30.22 mW       29.85 mW       29.88 mW
Partition cell area, sign-off (um2)             842,353        864,707        864,707
Partition repair buffers (repair report)        3,911          3,565          3,565
Partition spare cells (with tie cells)          0              2,080          2,080, 59 used
Top setup / hold, sign-off (ns)                 +0.422/+0.070  +0.262/+0.072  +0.261/+0.072
Top cell area, sign-off (um2)                   210,004        212,666        212,666
Power of the whole block                        131.4 mW       129.7 mW       129.8 mW
Partition coverage, lines / branches            98.6 / 93.5%   98.6 / 93.5%   98.7 / 94.1%
Partition mutants, all / control                not kept       27/30, 17/20   27/30, 18/20
=============================================== ============== ============== ==============

The partition's setup slack grew with the clock nets kept off the middle
SRAM (run record 023) and the fill kept clear of near-critical nets (run
record 021). The repair report of the base partition, on a clean-clone build
of the same layout, counts 3,565 repair buffers (1,389 from setup repair, 142
for hold, 814 for fanout, 1,108 for slew, 109 at the ports), with the spare
cells and their tie cells counted apart, which meets the goal of 3,600. The
top's setup slack fell with the partitions' new clock insertion, which the
top's tree balances against. The ECO's layouts gave the same figures within
a few picoseconds and 0.03 mW.

Own checks on the ECO's layouts
-------------------------------

Flat timing across both levels, with sign-off's netlists and parasitics of
the ECO's runs::

    mode   corner check   WNS (ns)    TNS (ns)  failing at ports
    func   slow   setup      0.266       0.000        0        0
    func   slow   hold       0.077       0.000        0        0
    func   fast   setup      2.028       0.000        0        0
    func   fast   hold       0.029       0.000        0        0
    shift  slow   setup     17.630       0.000        0        0
    shift  fast   hold       0.029       0.000        0        0

The rest of ``make signoff``'s own checks pass on the ECO's layouts too:
the IR drop of both levels added (``check-ir-total``: VDD 0.23 + 1.84 =
2.07 mV, VSS 0.20 + 1.37 = 1.57 mV against 36 mV), TopMetal2 spacing on the
ECO's top GDS, the congestion map, the outline figures, the scan shift of
both levels on the ECO's netlists (3,333 shift cycles) and the four-state
reset check. The clock report counts the two spare flip-flops that the ECO
took among the partition's 6,095 clock sinks and leaves the unused ones out.

``make view-files view-check view-table VIEWS_FROM=build/eco`` wrote the 26
hand-off views of the ECO's layouts and read every one back (LEF, Liberty,
each SPEF at its corner, SDC), all passing.

The filled layouts time at +0.239 / +0.026 ns (partition) and +0.111 /
+0.083 ns (top) with the flow's extraction, and the base's at +0.242 /
+0.026 and +0.111 / +0.083 ns. The ECO's layout is proved equal to the
patched RTL, and the link restart test passes on its final netlist (run
record 024).
