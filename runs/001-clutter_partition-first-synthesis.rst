First synthesis of the partition
================================

This is the first synthesis of ``clutter_partition`` with its whole RTL, at
commit 4a17a96, for the slow corner and the functional SDC. The package sets
``LANES = 2``, and we also built one and three lanes from the same files with
the top parameter overridden in a scratch copy of the synthesis script. The
cell counts decide the lane count, which should give the count nearest the
27,000 cells of the plan.

::

    make synth-clutter_partition THREADS=4

Results
-------

====== ======= ========== ======= ============== ============== ==============
Lanes  Cells   Flip-flops Buffers Cell area      With scan      Core at 62%
====== ======= ========== ======= ============== ============== ==============
1      47,532  6,088      1,325   701,312 um2    789,833 um2    2.03 mm2
2      92,231  11,185     2,882   1,339,496 um2  1,502,327 um2  3.17 mm2
3      136,139 16,288     4,812   1,971,648 um2  2,208,826 um2  4.31 mm2
====== ======= ========== ======= ============== ============== ==============

Cell area leaves out the five SRAMs (465,903 um2). The scan column adds what
the floorplan's swap to scan flops costs (14.5 um2 a flop), and the last
column is the core that cells and SRAMs need at 62%, before placement adds its
buffers. Synthesis estimated the clock met with 0.07 ns to spare at one lane
and 0.19 ns at two, and missed by 0.80 ns at three.

::

    Note: [FLOW-040] 47532 cells, 6088 of them registers, area 1167214.6; the clock of 6.67 ns is met with 0.07 ns to spare
    Note: [FLOW-040] 92231 cells, 11185 of them registers, area 1805398.4; the clock of 6.67 ns is met with 0.19 ns to spare
    Note: [FLOW-040] 136139 cells, 16288 of them registers, area 2437550.3; the clock of 6.67 ns is missed by 0.80 ns

Each lane costs about 44,300 cells and 5,100 flip-flops, and the rest of the
partition (link buffer, router, sequencer and the SRAMs' read registers) about
3,200 cells. Of a lane's flip-flops, about 2,330 are the projector's and
normalizer's pipeline, and the rest are the windows, bases, frame powers and
beat registers. The datapath's multipliers make up most of the combinational
cells.

Lane count
----------

One lane gives 47,532 cells, the count nearest 27,000, at 76% over the plan.
Two lanes give 92,231, 3.4 times the plan, and their logic cells come close to
the ceiling that sign-off allows for the synthesized netlist (1.5 times the
54,000 of the limits). At one lane the partition needs a core of about
2.03 mm2 against the 1.41 mm2 of the first cut, and at two about 3.17 mm2.
We lay the partition out at one lane from here, and the outline follows from
that count.

Faults seen
-----------

``clutter_lane`` leaves the ``scan_en`` input of ``u_datapath`` open, so the
datapath's clock gates get no test enable (WIR-004 at
``rtl/clutter_lane.sv:183``, SV-295 at 38 places). Shift would then stop at
every gated flop of the datapath.

Not run
-------

No layout, equivalence or sign-off check was run on these netlists. The one-
and three-lane builds come from a scratch copy of ``tools/synth.tcl`` that
sets the top parameter, since the design files take no parameter override.
