Partition metal fill, GDS and the whole sign-off runs
=====================================================

This record covers the steps that took ``clutter_partition`` (one lane) from
the routed layout of run 004 to the passing sign-off run of record 005. We
added metal fill and the GDS, and ran the whole sign-off command twice. The
first run failed, and three faults were fixed before the second.

::

    make finish-clutter_partition gds-clutter_partition abstract-clutter_partition THREADS=4
    signoff run signoff/clutter_partition.toml -j 8
    signoff run signoff/clutter_partition.toml -j 8 --record

.. image:: 006-clutter_partition-signoff.png
   :width: 480

Metal fill
----------

The routed layout left Metal1 to Metal5 below the kit's 35% global density.
We checked this with the kit's own density deck (``run_drc.py
--density_only``) on a GDS written without fill:

::

    Metal1     Density % = 29.75%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.03%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M5.j', 'M4Fil.h', 'M2Fil.h', 'M5Fil.h', 'M4.j', 'M3Fil.h', 'M2.j', 'M1.j', 'TM2.c', 'M3.j'}

The finishing step now runs the router's density fill on Metal1 to Metal5
(``flow/common/metal_fill.json``), with shapes up to 5 um square, 0.42 um
from wires and from each other. Fill shapes of the 5 x 2 um size alone took
Metal2 to only 18%, because the routed layers have few open areas of that
size. Fill costs the flow's own setup slack about 45 ps, since extraction
counts the fill. TopMetal2 is left empty, because the top's straps run over
the partition on that layer.

Faults of the first run
-----------------------

The first run ended with ``SIGNOFF FAIL clutter_partition: failed:
structure, record``:

::

    fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": cfg_chirps[0], cfg_chirps[7], link_data[12], link_data[13], link_data[14] and 14 more
    error run: runs/signoff.csv has no row for clutter_partition: run once with --record, and commit it

The unread inputs are by design. The top four bits of each 16-bit I and Q
field only sign-extend the sample, bits 0 and 7 of ``cfg_chirps`` don't
change the last chirp pair that the beat router counts to, and the partition
takes its reset from the top's pipeline, which already handles test mode. They
are now listed under ``[[allow]]`` with these reasons.

The DRC check passed, but the kit's deck had written markers into its report
along x = 784.48 um, where the two SRAMs of each pair abutted:

::

    M1.b   202 markers, e.g. edge-pair: (784.54,855.305;784.54,855.515)|(784.42,855.515;784.42,855.305)
    NW.b1  4 markers, e.g. polygon: (782.04,818.74;782.04,892.08;783.7,892.08;783.7,818.74)

The SRAM's Metal1 comes to 0.06 um of its edge and its well reaches the
edge, so two of them side by side are 0.12 um apart on Metal1 and their edge
wells join. Sign-off didn't count these markers, because they lie inside the
SRAM outlines, which it treats as black boxes. They are real in the merged
layout, so the second SRAM of each pair now stands 5.12 um (whole sites)
further east, and the flow was rerun from synthesis.

Results
-------

=========================================== ================ ================
Item                                        First run        Second run
=========================================== ================ ================
Verdict                                     SIGNOFF FAIL     SIGNOFF PASS
Setup slack, every mode and corner          +0.408 ns        +0.312 ns
Hold slack, every mode and corner           +0.089 ns        +0.065 ns
Deck markers (M1.b, NW.b1)                  202, 4           0, 0
Counted DRC violations, LVS                 0, pass          0, pass
Router violations, wiring faults            0, 0             0, 0
Power on the workload                       29.7 mW          36.5 mW
Static drop, worst rail                     0.276 mV         0.192 mV (0.016%)
Mutants caught, all and control             86.7%, 90%       90%, 95%
Clock skew, port skew                       0.114, 0.064 ns  0.146, 0.075 ns
=========================================== ================ ================

Both runs used the 20 um strap grid of run 004 and the same synthesized
netlist (47,491 cells). The bench changed between the runs, and its frame
run, which gives the activity, grew from 0.88 to 2.62 ms, so the two power
figures don't compare. The setup path of the second run is an SRAM read,
``u_basis_sram_1.u_macro/A_DOUT[55]`` to its read register. Global routing of
the second layout left 253 tracks over the adjusted capacity on 249 gcell
edges, all of them with free tracks, and the detailed router cleared them.

The drop was fed at the 2,552 VDD and 2,668 VSS points where the top's
TopMetal2 straps cross the partition's TopMetal1 straps. These are taken from
``u_partition_1``, which sits unmirrored at the top's origin. The mirrored
copies are fed every 40 um as well, at other heights.

After fill, the kit's density deck on the final GDS gives Metal1 44.4%,
Metal2 38.6%, Metal3 37.3%, Metal4 47.2%, Metal5 49.2%, TopMetal1 39.6% and
Activ 35.1%, and every 800 um window passes.

Not run or not checked
----------------------

Sign-off leaves density out (``note: density was not checked``), and we ran
the kit's deck on its own instead. TopMetal2 stays at 0% in the partition and
fails TM2.c there, which only the assembled top can meet. The merge of this
GDS into the top's has not been tried. Survivors remain in the mutant run,
among them ``pending_index`` stuck at 0 in ``rtl/clutter_lane.sv`` and a bit
of ``credit_count_q`` in ``rtl/partition_memory_sequencer.sv``, but both bars
are met.
