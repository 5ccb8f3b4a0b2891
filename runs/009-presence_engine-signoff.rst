Top sign-off on partition views with wires
==========================================

This record takes the top from the routed layout of record 005 to a sign-off
of every check, and measures both levels flat. Three faults turned up on the
way, and each was fixed before the runs that this record quotes.

::

    make abstract-clutter_partition finish-presence_engine gds-presence_engine THREADS=4
    signoff run signoff/presence_engine.toml --only GROUP -j 3 --out build/signoff/top-GROUP
    make flat-timing clock-report FLAT_TOP=build/signoff/top-timing
    make check-tm2-spacing check-ir-total outline-figures

.. image:: 009-presence_engine-signoff.png
   :width: 480

Partition views without wires
-----------------------------

The first flat run on the final netlists and SPEF files of both levels
failed in ``func`` at both corners:

::

    func   slow   setup     -0.160      -0.361        5        5
    func   fast   hold      -0.019      -0.048        7        0

The clock report showed the top's port registers at 1.68 ns and the
partitions' registers at 2.20 ns at the slow corner. The partition's timing
view gave a clock tree path of 1.07 to 1.56 ns, while its own sign-off run
measured a mean insertion of 1.65 ns. The layout tool keeps extracted wires
away from the timer until they come back through a SPEF, so the views had
been written without any wire delay. The abstract script now writes the
SPEF and reads it back before the timing model is written. The slow view's
clock tree path became 1.58 to 2.10 ns, and the top, built again on the new
views, clocks its registers within 15 ps of the partitions' mean. The same
fault made the make stamps miss a change to the abstract script, which is
now stamped too.

Scan inputs of the partitions
-----------------------------

The sign-off checks ``equiv`` and ``rtl`` then failed on the partitions' scan
inputs:

::

    fail macros: 8 of 736 macro inputs differ from the synthesised netlist: u_partition_3/scan_in[0], u_partition_3/scan_in[2], ...

The RTL feeds ``scan_in[k]`` straight into a partition, while the stitching
put the top's own segment ahead of it. The top segment now follows the
partition's two chains, so chain ``k`` runs from ``scan_in[k]`` through the
partition's chains ``2(k mod 2)`` and ``2(k mod 2)+1``, then the clk flops, a
lockup latch where there are axi_clk flops, and those flops, to
``scan_out[k]``. The scan shift simulation passes on the new chains
(``make scan``) and still catches a swapped chain (``make scan-bad``). The
stitching script was outside the make stamps as well, and now counts for
every stage.

Gate-level runs from all ones
-----------------------------

Sign-off's gate-level runs passed from three random starts and failed from
all ones, at the first clock edge:

::

    fail final/test=workload: fails from ones: %Error: clutter_lane.sv:379: Assertion failed in ... basis load on cell 3 with an update in flight

The partition registers its reset port without a reset of its own, so from
all ones every lane starts out of reset with random state. The lane's
bench-only assertions now wait for the lane's first reset. This changed
only simulation code, so the partition's synthesized netlist, layout and GDS
stayed the same, and the partition's whole sign-off run was repeated on the
changed RTL.

Results
-------

The partition's whole sign-off run on the changed RTL passed in 56 minutes
(``SIGNOFF PASS clutter_partition: 30 passed``), with the same figures as in
record 006. The top's checks ran as groups, each in a sign-off process of its
own (``--only``, with its own ``--out``) on the final layout, and the bench,
mutant and coverage checks ran with CI's function checks in a clean clone at
commit 0f57181.

==================== ======================================== ===================
Group                Checks                                   Result
==================== ======================================== ===================
function (CI)        lock, design, bench, mutants, coverage   all pass
logic                crossings, equiv, rtl                    all pass
sim                  bench, gatesim                           all pass
timing               parasitics, corners, slack, clocks,      all pass
                     electrical, sdc, constrained, exceptions
layout               lock, size, design, structure,           all pass
                     placement, grid, antenna, routing,
                     macros, levels
power                power, ir, levels                        all pass
decks                drc, lvs                                 not finished
==================== ======================================== ===================

=========================================== ================== ==================
Figure                                      Before (C)         Record
=========================================== ================== ==================
Flow setup and hold slack                   +0.461, +0.081 ns  +0.288, +0.089 ns
Sign-off setup slack, every mode and corner                    +0.269 ns
Sign-off hold slack, every mode and corner                     +0.072 ns
Flat setup slack, func slow                 -0.160 ns          +0.251 ns
Flat hold slack, func fast                  -0.019 ns          +0.040 ns
Top port registers against partitions, slow -0.52 ns           +0.08 ns
Clock skew, port skew (top registers)                          0.122, 0.063 ns
Clock slew at typical                                          81 ps
Power on the workload (partitions included)                    156.4 mW
Static drop, top grid (VDD, VSS)                               2.67, 1.24 mV
Static drop, both levels added (VDD, VSS)                      2.84, 1.43 mV
Router violations, wiring faults                               0, 0
Mutants caught, all and control                                93.3%, 90%
Coverage, lines and branches                                   98.9%, 96.7%
=========================================== ================== ==================

The flat figures come from ``make flat-timing`` on the final netlists and
SPEF files of both levels (both modes pass at both corners; shift has
+17.609 ns of setup and +0.040 ns of hold). Both global routes leave one
Metal2 gcell edge one track over at T's north-west corner, where Tf and Ch
meet, and detailed routing clears it. ``make check-tm2-spacing`` finds no
TopMetal2 spacing fault in the top's GDS. The kit's antenna deck, made
stricter so that no diode counts, found no marker on the top's GDS as built
on the new views before the scan chains were stitched again (46 minutes on
one core).

Not run or not checked
----------------------

The decks group (drc and lvs of the top, with the partition's GDS merged)
was still holding the GDS to the layout database after 90 minutes when this
record was written, so the top's DRC and LVS are not judged yet. The
partition's own DRC and LVS pass. No single whole ``signoff run`` of the top
finished. The last attempt ran
for four hours with most of its checks waiting on one busy core, and was
stopped once the faults above had changed the layout under it. The groups above
cover every check of the configuration, but the verdict line of a whole run,
and the ``record`` check's comparison, are still to come; the top's figures
were written to ``runs/signoff.csv`` by the groups run with ``--record``.
The strict antenna deck ran before the last stitching change and was not
repeated. ``make signoff``, which rebuilds both levels from a clean checkout
and runs everything here, was not run end to end; CI's clean clone covers
the flow through routing and fill, and the function checks.
