Partition routed through fill, and its first sign-off timing
============================================================

This run took ``clutter_partition`` at one lane (RTL at commit 84f6e6f)
through the clock tree, routing and fill, and ran the sign-off command's
timing, electrical and layout checks on the final DEF. It found three faults
of the flow, each fixed before the figures below.

::

    make finish-clutter_partition abstract-clutter_partition THREADS=4
    signoff run signoff/clutter_partition.toml --only slack,electrical,clocks
    signoff run signoff/clutter_partition.toml --only placement,macros,grid,routing,antenna,constrained,exceptions

What it found
-------------

Sign-off could not read the first DEF at all:

::

    error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow read the kit's technology LEF, and sign-off reads the flow
platform's, which names the TopMetal via rules differently. The grid's vias
carried the kit's names into the DEF. Synthesis, the layout steps and the
pictures now read the platform's technology LEF, and the cell and SRAM LEFs
stay the kit's.

The electrical check then failed on five ports with no buffer:

::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: link_valid, scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The scan outputs were joined straight to the last flop of each chain, and
placement repair had removed the buffer of ``link_valid``. Placement now keeps
port buffers and buffers every port after the chains are stitched. That
reshuffled the placement, and a lane path appeared with one ``nand3_1``
driving 117 fF with a 1.59 ns edge, the basis select into the projector:

::

    Startpoint: g_lane[0].u_lane.position_q[2]$_DFFE_PP_
    Endpoint: g_lane[0].u_lane.u_datapath.u_projector.basis_pair_q[33]$_DFF_P_
      1    0.117    1.589    1.405    6.158 v _79596_/Y (sg13g2_nand3_1)
                                     -0.397   slack (VIOLATED)

The library allows a 2.5 ns edge, so repair left it. Both SDCs now limit data
edges to 0.75 ns, and placed slack came back to +0.262 ns.

Last, two pins broke that limit at sign-off, a clock gate's enable in the
normalizer driven by a ``nor3_1`` over 430 um (1.656 ns at the slow corner).
The clock tree had moved the gate after placement repair. The tree and
global-route steps now repair slew again.

Results
-------

=========================================== ============ ============
Item                                        Before       After
=========================================== ============ ============
Sign-off reads the DEF                      no           yes
Ports without a buffer                      5            0
Placed setup WNS (slow)                     -0.397 ns    +0.262 ns
Pins over the data slew limit at sign-off   2            0
=========================================== ============ ============

============================================ ==============================================
Item                                         Figure
============================================ ==============================================
Utilization at global placement              62.7% (819,202 um2 of cells)
Clock tree                                   latency 1.43 to 1.56 ns, skew 0.136 ns
Global route                                 3.52 m, 2 gcell edges over the adjusted capacity
Detailed route                               0 violations, 0 antenna violations
Flow's own timing after extraction           setup WNS +0.437 ns (slow), hold +0.088 ns (fast)
Sign-off slack (every mode and corner)       setup +0.470 ns, hold +0.070 ns
Sign-off checks passed                       slack, electrical, clocks, placement, macros,
                                             grid, routing, antenna, constrained, exceptions
Cell area at the end                         855,720 um2 (sign-off's figure)
============================================ ==============================================

A clean run of the whole flow on four threads took 108 s: synthesis 16 s,
floorplan 2 s, placement 21 s, clock tree 26 s, routing 34 s and fill with
extraction 9 s. It gave the same slacks.

The early run on the placed DEF passed constrained and exceptions and failed
sdc only because the configuration gives no ``[[timing.port]]`` entries.

Not run or not checked
----------------------

No GDS was written, so DRC and LVS did not run, and neither did the function,
equivalence, crossings, power and IR checks. The IR drop against the
partition's 1.0% share is not measured. The timing views written from this
layout hold the tree's latency at each corner, but no top has been timed flat
with them yet.
