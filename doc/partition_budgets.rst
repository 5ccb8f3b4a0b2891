Partition port budgets
======================

Every signal port of ``clutter_partition`` meets a register in the top's link
station for that partition, one ``clk`` cycle away. The forward link leaves
``u_link_station_k`` from a register and lands in the partition's input
register. Credits and results leave the partition's output registers and land
in the station. No port has a combinational path through the partition, so
each port path has two parts: the top's wire between the station and the
partition pin, and the partition's own run between the pin and its register.

The period is 6.667 ns. Setup uncertainty of 0.2 ns and 5% derates apply on
both sides, and both budgets count from the mean clock arrival at the
registers, so a difference of tree latency between the levels shows up in
flat timing rather than in either budget.

Split
-----

The top's part is the longer one. A station sits in T's north half or in Tf,
and its longest run to a partition pin is about 1.9 mm, in Cv up to P3. We estimate a repeated run
on Metal3 and Metal5 at about 0.65 ns per mm at the slow corner (one
``sg13g2_buf_4`` every 300 um), so about 1.25 ns, on top of the station's
clock-to-output delay (about 0.45 ns) and the repeater at the pin. With
derates this is about 2.0 ns. These are estimates until the top is placed. The partition's part is a port buffer and at most a few hundred
microns of wire to a register next to the pins, well under 1 ns.

We give the outside 3.3 ns, about half of the period, in both directions:

============================ ============ =========== ===================
Ports                        Direction    Outside     Inside (less 0.2 ns)
============================ ============ =========== ===================
``link_*``, ``rst_n``        in           3.3 ns      3.167 ns
``cfg_*``                    in           3.3 ns      3.167 ns
``test_mode``, ``scan_en``,  in           3.3 ns      3.167 ns
``scan_in``
``link_credit``,             out          3.3 ns      3.167 ns
``result_*``, ``scan_out``
============================ ============ =========== ===================

This leaves the top about 1.3 ns over its estimate for detours, and the
partition more than three times what its port paths need. ``scan_en``
reaches every flip-flop and clock gate of the partition through a buffer
tree, and the functional mode times it at the full clock, so it takes the
largest share of the inside budget. The minimum delays are 0 on both sides,
so hold inside the partition is closed for a signal that arrives right at
the clock edge.

On the routed partition of run 004 the ports keep slack inside their
budget at the slow corner. The worst input is ``scan_en`` into a clock gate's
test enable in the projector, at +0.53 ns, and the worst output is
``result_data[17]`` at +0.97 ns. Both count the clock tree's latency, so the
top could take up to about half a nanosecond more outside without a change
inside the partition.

In the ``shift`` mode (25 MHz) the outside gets half of the 40 ns period,
20 ns, on every port.

Drivers and loads
-----------------

Inputs are driven by ``sg13g2_buf_4``, the size of a repeater at the end of a
top-level run, and outputs drive 15 fF, the pin capacitance of such a
repeater with a short stub. The partition's timing views are written without
the input drivers, since the timing model would add the driver's delay to
every arc.
