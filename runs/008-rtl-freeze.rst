RTL freeze
==========

This record freezes the RTL of both levels and the outlines measured on the
layouts built from it. The RTL is ``rtl/`` as of commit e38828c, the last
commit that touched it, with the partition at one lane (``LANES = 1``). The
layouts are the ones in ``build/clutter_partition`` and
``build/presence_engine``. The partition's stamped inputs match the files of
commit 387d760, and its routed DEF is the one that passed its whole sign-off
run in record 006, whose RTL, bench and constraints are the frozen ones. The
top's layout is the one of record 009, built at commit a3db977 on the
partition's views written with their extracted wires.

::

    make outline-figures

Outlines
--------

``scripts/outline_figures.py`` reads each level's synthesis report and
netlist, the routed DEF and the LEFs of the kit and the partition. It counts
utilization as the floorplan check does, cells but fill and decap plus SRAMs
over the partition's core or over the top's L less its partitions. Areas are
in um2.

================================ ======================= ===============================
Figure                           ``clutter_partition``   ``presence_engine``
================================ ======================= ===============================
Synthesized cells                47,491                  6,455
Synthesized cell area            701,239                 152,661
Same with scan flip-flops        789,854                 186,203
Routed cells, fill left out      54,530                  8,919
Routed cell area                 859,744                 210,078
SRAMs                            5, 465,903              2, 121,308
Placeable area                   2,049,822 (core)        944,972 (L less partitions)
Area at 62%, synthesized         2,025,413               495,985
Area at 62%, routed              2,138,140               534,494
Outline at 62%, synthesized      2,299.68 x 892.08 um    T 301.66 um wide
Outline at 62%, routed           2,427.36 x 892.08 um    T 344.82 um wide
Chosen outline                   2,327.04 x 892.08 um    L with T 804.96 um wide
Die area                         2,075,906               9,248,596
Bounding box                     2,075,906               14,857,323
Utilization, synthesized         61.3%                   32.5%
Utilization, routed              64.7%                   35.1%
================================ ======================= ===============================

The script prints the routed cells by kind as well. In the partition the
clock tree takes 19,652 um2, repair buffers 58,825 um2 and other added cells
(tie cells and remapped gates) 15,684 um2. The kit has no tap cell, and only
the top has antenna diodes (one). The partition's routed cell area is the
same 859,744 um2 that its sign-off run recorded.

The partition meets the plan's 62% at global placement (62.7% in the flow's
log), and its core lies between what 62% needs with the synthesized and with
the routed cells. The top does not. Its logic is 6,455 cells, a third of the
20,000 planned, while T can be no narrower than the presence map with its
halo and no lower than a partition. At 62% T would be 302 to 345 um wide,
less than half the 784.48 um SRAM it holds, so no L reaches 62%. The miss
stays listed in ``signoff/pending`` with its cause, and the chosen L is the
outline that is frozen.

Rule from here on
-----------------

An RTL change now needs a reason from a report, a review finding or a
failing test, and its commit names that reason. A change that moves the cell
area or an SRAM runs ``make outline-figures`` again and updates the table in
the floorplan document. CI adds sign-off's coverage check to the function
checks it runs on each level.

Not run or not checked
----------------------

The top's figures here are the flow's, measured before its whole sign-off
run. Coverage ran with CI's function checks in a clean clone at commit
b89a4ec and passed at both levels, 98.6% of lines and 93.7% of branches in
the partition and 98.9% and 96.7% at the top. The outline figures
rest on one build of each level, and the script checks that the synthesis
report and netlist agree, but not that the routed DEF came from that netlist.
