Partition signed off, top routed on the partition's views
=========================================================

The partition ran the whole sign-off command on the routed layout of the flow
(one lane, 20 um TopMetal1 straps, SRAM pairs 5.12 um apart, metal fill), and
every check passed:

::

    SIGNOFF PASS clutter_partition

==================================== =============
Figure                               Value
==================================== =============
Synthesized cells                    47,491
Utilization (cells, macros, core)    64.7%
Setup slack, worst mode and corner   +0.312 ns
Hold slack, worst mode and corner    +0.065 ns
Clock skew / port skew               0.146 / 0.075 ns
Power on the workload                36.5 mW
Static IR drop                       0.19 mV (0.016%)
DRC violations                       0
Mutants caught (all / control)       90% / 95%
==================================== =============

The drop is far below the 1.0% share, because the workload's activity (one
update per 16 cycles) gives about a twentieth of the vectorless 0.78 W that
set the strap pitch in run 004. The figures are recorded in
``runs/signoff.csv``.

The top then ran through routing and fill on the partition's own LEF and
timing views. Global routing ended with one track of overflow on one gcell
edge and no edge short of tracks, and the detailed router left no violation.
The flow's own figures after extraction are setup +0.461 ns and hold
+0.081 ns, with no wiring fault.

.. image:: 005-presence_engine-routed.png

Not run or not finished
-----------------------

The top's whole sign-off run had started but not finished when this record
was written, so the top's DRC, LVS, power, drop and level checks are open. The
flat timing across both levels has only run on the earlier trial layouts
(Checks beyond sign-off), and the added drop of both levels needs the top's
run.
