Placement of the partition at one lane
======================================

This is the first placement of ``clutter_partition`` on its whole RTL at one
lane (RTL at commit 84f6e6f), in the outline that run 001 sized. It decided
the outline and checked that the placed partition meets the slow corner with
scan, clock gates, derates and uncertainty in place.

::

    make place-clutter_partition abstract-clutter_partition THREADS=4

.. image:: 002-clutter_partition-placement.png
   :width: 480

Results
-------

======================================== ===========================================
Item                                     Figure
======================================== ===========================================
Synthesis                                47,496 cells, 6,088 flip-flops
Outline                                  2,327.04 x 892.08 um, core 2,049,822 um2
Cells at global placement                50,747 cells, 813,570 um2
Utilization at global placement          62.4%
Global placement                         overflow 0.0999, routing estimate top 1% at 0.965
Placement repair                         498 buffers, 258 cells resized, 902 tie cells split
Setup at the slow corner                 WNS +0.041 ns, TNS 0
Hold at the fast corner                  -0.527 ns (ideal clocks, before repair)
Port paths (inside budget 3.167 ns)      worst input +0.61 ns (``scan_en``), worst output +1.16 ns
Scan                                     4 chains of 1,522 flops
Floorplan check                          0 misses
======================================== ===========================================

Each stage took under two minutes on four threads: synthesis 30 s, floorplan
5 s, placement about 70 s, and the three timing views 9 s together.

Limiting paths
--------------

The worst paths all start at the normalizer's carry-save multiplier outputs
and end in its norm and power sums, 32 cells deep:

::

    Startpoint: g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[1].u_multiplier.carry_q[9]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_datapath.u_normalizer.norm_q[42]$_DFF_P_
      0.345  clock to output
      6.064  data arrival time
      6.105  data required time (0.2 ns uncertainty, 0.362 ns setup of the scan flop)
      0.041  slack (MET)

The next ends are ``power_sum_q[42]`` (+0.041 ns), ``basis_next_q[248]``
(+0.130 ns) and ``g_stage[0].pair_q[32]`` (+0.131 ns), from the same
start. The path is the resolution of the multiplier's carry-save pair plus the
sum that follows, in one cycle. It meets, so nothing goes back to the RTL
yet, but it has no margin for routing.

Shape
-----

Before this run we placed the same netlist (RTL at commit 4a17a96) in two
outlines of the same core area in scratch folders and routed both globally.
The tall one kept the first cut's column of SRAMs and grew to 1,886.40 x
1,099.98 um. The low one puts two SRAMs side by side in the north and south
strips and one in the middle.

===================================== ===================== =====================
Figure                                1,886.40 x 1,099.98   2,327.04 x 892.08
===================================== ===================== =====================
Utilization at global placement       62.6%                 62.7%
Setup WNS after placement             +0.198 ns             +0.159 ns
Global route wire                     3.54 m                3.44 m
Gcell edges over capacity             87                    4
Setup WNS on global routes            -0.581 ns             +0.193 ns
===================================== ===================== =====================

We took the low outline. The column's three channels carried every SRAM bus
east to the logic and crowded there, while the low outline's logic faces all
five pin edges.

Not run or not checked
----------------------

Hold is not repaired at this stage. The timing views of this run come from
the placed layout with an ideal clock, so they hold no tree latency. No
sign-off command was run on the placed DEF. Setup at placement rests on wire
estimates, and the global-route figures above are from scratch runs with the
same scripts.
