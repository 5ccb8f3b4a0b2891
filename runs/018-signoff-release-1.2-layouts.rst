Sign-off of the release 1.2 layouts
===================================

This record signs off the layouts of commit 949ba4a, the first commit with
every flow and RTL change of records 016 and 017, before a release is built
from them. Both levels were built by the make flow in a git worktree of that
commit, with a build folder of its own, and each level's whole sign-off run
recorded its figures (``--record``) into ``runs/signoff.csv``, so that the
whole runs of the release compare against these layouts. The lock check had
nothing to compare in the worktree and was not applicable. It is not a release: release 1.2 is the clean build of one commit with
both release runs, still to be made.

Partition
---------

::

    SIGNOFF PASS clutter_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: synth_cells=46846 die_area_um2=2.0404e+06 core_area_um2=2.0146e+06 cell_area_um2=8.4235e+05
      wire_length_um=2.8214e+06 power_mw=30.216 period_ns=6.667 setup_slack_ns=0.10892 hold_slack_ns=0.024747
    PASS  drc          3 of 3 items passed, 3135 s
    PASS  lvs          10 of 10 items passed, 1118 s

Mutants 90.0% (control 85.0%), with survivors 18, 19, 20, 92, 103 and 107,
each answered by an own test or proof. Coverage 98.6% of lines and 93.5% of
branches. Static IR drop 0.219 mV on VDD and 0.244 mV on VSS. The whole run
took 54 minutes, 52 of them in DRC.

The layout's flow figures: setup +0.032 ns and hold +0.032 ns by the flow's
own extraction before metal fill, -0.007 and +0.027 ns on the filled layout,
where sign-off reads +0.109 and +0.025 ns. The ECO stage fixed 211 hold ends
(-0.263 ns at the fast corner, -0.295 ns at the slow) in one round.

Top
---

The top was built on the partition's views of this layout, which now come
from the ECO database before metal fill (commit 2dd33cb).

::

    SIGNOFF PASS presence_engine: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: bench_update_cycles=16 synth_cells=6455 die_area_um2=1.4612e+07 core_area_um2=3.5947e+06
      cell_area_um2=2.1e+05 wire_length_um=1.1629e+06 power_mw=131.42 period_ns=6.6665
      setup_slack_ns=0.42169 hold_slack_ns=0.070351

Mutants 90% (control 85%), coverage 98.9% of lines and 96.6% of branches,
DRC 0 markers, LVS passes. Static IR drop 1.76 mV on VDD and 1.23 mV on VSS.
The workload's 131.4 mW are 120.9 mW in the four partitions, by their
timing views, and 10.5 mW in the top. The ECO stage found nothing to fix
(setup +0.357 ns, hold +0.063 ns at the fast corner and +0.173 ns at the
slow). On a first build of the top, whose partition views still came from
the filled layout, the partitions' views carried that layout's slower paths
and sign-off's minimum period check at ``u_partition_0/clk`` missed by
0.008 ns, which led to the views' change above.

Checks beyond sign-off
----------------------

Run on the same build with the scripts of commit 7c7c5ea (the
flat session's change below came after the layouts were built):

==============================  ===========================================
Check                           Result
==============================  ===========================================
Flat timing, func slow          setup +0.108 ns, hold +0.096 ns, pass
Flat timing, func fast          setup +2.036 ns, hold +0.025 ns, pass
Flat timing, shift slow / fast  pass, hold +0.096 / +0.025 ns
IR of both levels added         VDD 1.98 mV, VSS 1.47 mV against 36 mV
TopMetal2 spacing               pass, 136 wide shapes
Congestion map                  pass
Scan shift, four-state check    pass at both levels
Equivalence                     both levels EQUIVALENT
Partition views read back       pass, supply pins 114 TopMetal1 shapes each
==============================  ===========================================

The first flat sessions failed. With the kit's cell Liberty the flat session
read the partitions' worst path at -0.175 ns, where sign-off, with the flow
platform's, reads +0.109 ns: the flat script now reads the platform's too.
Port hold then missed by 0.034 ns at ``scan_en`` and ``cube_first``, because
the flat session put the port delays at the mean clock arrival of all its
registers, the partitions' 24,372 among them. The clock report puts the
top's port registers at 2.615 ns and the partitions' registers at 2.15 ns
(mean) at the slow corner, and at 1.083 and 0.93 ns at the fast one. The
flat session now takes each clock's reference register from sign-off's
resolved constraints of the top, as the SoC would see the ports, and passes.
The 0.47 ns between the top's registers and the partitions' at the slow
corner is listed as a weakness in the README.

Not run here: the hand-off views of the top, and the release runs.
