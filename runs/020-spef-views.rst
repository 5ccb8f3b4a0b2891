SPEF views per corner
=====================

Until this record every hand-off SPEF of both levels held the nominal wire
capacitance, so the slow, typical and fast files were the same wires under
three names. The views session extracted the final layout with the kit's
rules file and wrote the result once for each corner. The flow's own timing
and sign-off both scale the capacitance by corner, so an SoC that read the
slow file saw 12% less wire capacitance than the block was signed off with,
and the fast file 12% more. The top's Liberty views were written from the same
nominal files.

What sign-off reads
-------------------

We read the parasitics of both release runs of the release 1.2 build
(``signoff/release-clutter_partition/parasitics/`` and
``signoff/release-presence_engine/parasitics/``). Sign-off extracts once, in
OpenROAD, on the layout that it reads from the flow's ``5_final.def`` with the
platform's technology LEF. It sets the via cut resistances to 22 ohm
(``Cont``), 20 ohm (``Via1`` to ``Via4``), 4 ohm (``TopVia1``) and 2.2 ohm
(``TopVia2``), which are the technology LEF's own values, and uses the kit's
``IHP_rcx_patterns.rules`` with model index 0. The three SPEF files differ in
one line only:

========================= ============ ==========
File                      C_UNIT       R_UNIT
========================= ============ ==========
``slow_1p08V_125C.spef``  1.12 PF      1 OHM
``typ_1p20V_25C.spef``    1 PF         1 OHM
``fast_1p32V_m40C.spef``  0.88 PF      1 OHM
========================= ============ ==========

The capacitance is therefore scaled by corner and the resistance is not.

The rules file of the flow (``platforms/ihp-sg13g2/rcx_patterns.rules``) is
a link to the platform's ``IHP_rcx_patterns.rules``, which is byte for byte
the kit's file, so no choice of rules file changes the wires. The
difference that remains lies in the two extractors and in the metal fill. We
extracted the partition's release layout again in both tools, with and
without its 413,883 fill shapes, and summed every net's total capacitance and
resistance (nominal, C_UNIT 1 PF):

=================================================== ======= ============ ============
Extraction of the partition                         Nets    C (pF)       R (ohm)
=================================================== ======= ============ ============
Flow, before fill (``5_final.spef``)                53,061  489.609      9,593,571
Layout tool on the filled layout (release 1.2 view) 53,061  510.063      9,593,571
Layout tool on the final layout without its fill    53,061  489.609      9,593,571
Sign-off (``typ_1p20V_25C.spef``)                   53,042  468.052      9,642,140
OpenROAD on the flow's DEF, fill kept or removed    53,042  468.052      9,642,140
=================================================== ======= ============ ============

OpenROAD reproduces sign-off exactly and does not see the fill. The layout
tool counts the fill (4.2% more capacitance) and, without it, gives the
flow's own figure. On nets of more than 10 fF sign-off reads a median 0.963
of the flow's capacitance (5% of nets below 0.902) and 1.0047 of its
resistance. At the top the sums are 197.244 pF for the flow, 209.927 pF with
fill and 194.885 pF for sign-off, with a median of 0.979 on nets over 10 fF.
The nets that sign-off leaves out (19 in the partition, 10 at the top) are
the inputs that no register reads, each with 0.1 to 0.2 fF on its pin and no
resistance.

====================== ================ ============ ============= =========== ============
Net                    Level            Flow (fF)    Filled (fF)   Sign-off    Flow R /
                                                                   (fF)        sign-off R
====================== ================ ============ ============= =========== ============
``clk``                partition        4.917        5.284         4.621       96.40 / 96.70
``link_data[0]``       partition        3.002        3.225         2.705       49.29 / 49.60
``net24361``           partition        340.459      358.806       338.301     1331.71 / 1336.62
``clk``                top              4.485        5.473         4.160       121.15 / 120.61
``cube_data[0]``       top              1.204        1.446         0.953       64.47 / 64.29
``net2487``            top              661.322      685.696       663.810     1922.46 / 1923.60
====================== ================ ============ ============= =========== ============

The layout tool's extraction can't be brought to sign-off's figures by a
rules file, so the hand-off SPEF is the flow's own extraction, the one that
the flow's timing and the partition's Liberty views are made with, scaled by
corner as sign-off scales its own.

Fix
---

``flow/common/extraction.tcl`` now holds ``extract_wires`` (the nominal
extraction) and ``write_corner_spef`` (a copy with the corner's C_UNIT), and
``read_extracted_wires`` calls both. The views session drops the fill from
its copy of the final layout, extracts with ``extract_wires`` and writes the
corner's file with ``write_corner_spef``, and the top's Liberty view of that
corner is written from it. ``make view-check`` reads each SPEF back in the
timer at its own corner beside the flow's ``5_final.spef`` at a nominal one
and holds every net's wire capacitance to nominal times the corner's scale,
the header to that scale and the resistance to the nominal file. The own
checks test fails the nominal file passed as the slow view. On the release
1.2 views the check fails the partition's slow file on its C_UNIT and on
51,368 of its 53,061 nets, and its typical file, which was extracted with the
fill, on 44,497 nets.

Run
---

::

    make view-files view-check view-table VIEWS_FROM=build/release VIEWS=build/views THREADS=4

``build/release`` holds copies of the release 1.2 build's final databases,
DEF, netlists, ``5_final.spef``, GDS and the partition's abstract and
Liberty, and the views were made at commit 4081b4b. The whole command took
10 minutes 23 seconds of wall time at four threads, on a machine with a load
of about 9. Every check passed:

============================ ======= ======= ============== ============== ==============
View                         C_UNIT  R_UNIT  Wire C read    Expected       Largest
                                             (pF)           (pF)           difference
============================ ======= ======= ============== ============== ==============
``clutter_partition_slow``   1.12 PF 1 OHM   548.3618       548.3617       0.00007 fF
``clutter_partition_typ``    1.0 PF  1 OHM   489.6087       489.6087       0.00001 fF
``clutter_partition_fast``   0.88 PF 1 OHM   430.8557       430.8556       0.00003 fF
``presence_engine_slow``     1.12 PF 1 OHM   220.9130       220.9130       0.00011 fF
``presence_engine_typ``      1.0 PF  1 OHM   197.2437       197.2437       0.00000 fF
``presence_engine_fast``     0.88 PF 1 OHM   173.5745       173.5745       0.00009 fF
============================ ======= ======= ============== ============== ==============

The named nets as the timer read them back (fF):

=================== ======== ======== ========
Net                 Slow     Typical  Fast
=================== ======== ======== ========
partition ``clk``   5.507    4.917    4.327
``net24361``        381.314  340.459  299.604
top ``clk``         5.024    4.485    3.947
``net2487``         740.681  661.322  581.964
=================== ======== ======== ========

The LEF and Liberty read-backs gave the same pins and arcs as in record 019
(238 pins and 456 arcs at the top, 131 pins and 222 arcs in the partition).
The top's Liberty changed with its SPEF. The maximum clock tree path of
``clk`` (first table entry) went from 2.524 to 2.565 ns at the slow corner
and from 1.195 to 1.176 ns at the fast one.

The first run failed the partition's ``func`` SDC read-back. Every port's
time at the slow corner differed by 11.6 ps, over the 10 ps tolerance,
because the timer picked another register nearest the mean clock arrival than
the layout tool had written. The timer read the cells with the kit's newer
Liberty and the layout tool with the platform's. With the platform's Liberty
in the read-back as well (commit 4081b4b), the same constraints agree within
2.0 ps in the partition and 4.7 ps at the top, in both modes.

What was not checked
--------------------

- The views carry about 4.4% (partition) and 1.2% (top) more total wire
  capacitance than sign-off's extraction, and about 0.5% less resistance.
- The metal fill is in no timing view, as in the flow and in sign-off. With
  the fill the layout tool reads 4.2% more capacitance in the partition and
  6.4% more at the top.
- Wire resistance is the same at every corner, as sign-off reads it.
- Sign-off and the flat timing were not run again. They read sign-off's own
  SPEF files, which this change does not touch.
