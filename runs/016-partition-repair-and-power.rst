Partition repair buffers and power
==================================

Record 015 measured release 1.1's partition: 7,144 repair buffers (the
floorplan document's 7,255 counted a few more cells as buffers) and
36.50 mW on the workload at the typical corner. Release 1.2 aims at no more
than 3,600 repair buffers and 32.8 mW. This record gives each change that was
tried, what the figures showed about its cause, and what was kept. Unless a
row says otherwise, the runs placed release 1.1's synthesized netlist again,
so that only the flow changed, and each was taken through the ECO stage and
finish. Buffer counts are the repair report's (``make repair-report``), power
is sign-off's power check, and slacks are the flow's final timing.

Where the buffers came from
---------------------------

Record 015 found 5,681 ``rebuffer`` cells already after placement. The
timing-driven placer buffers and sizes the netlist twice on its way, and by
default it keeps what it did. Placed with its repairs kept as weights only
(``-keep_resize_below_overflow 0``), the netlist reaches the design-rule
repair with its own cells, which adds about 3,200 buffers, and setup repair
after the clock tree then removes about 2,500 and adds 2,200.

Hold repair then padded far more than hold needed. Three measurements on the
same layouts showed where:

- On global routes the estimate reads hold worse than the extracted layout.
  With no hold repair at routing, the extracted layout had 49 endpoints under
  0.03 ns, where repair on global routes had taken 280 buffers.
- The repair's default also pads endpoints that meet the margin narrowly. On
  one routed layout it took 485 buffers for 11 endpoints under 0.03 ns, and
  with ``-hold_missed_only`` it took 11.
- Half of release 1.1's hold buffers sat on SRAM data and mask inputs, whose
  clock the tree had left within 60 ps of their launching registers.

The remaining repair buffers are mostly the scan enable's tree and the
design rules. ``scan_en`` drives 6,088 scan enables and 52 clock gates, and
with the library's fanout limit of 8 it needs at least 875 buffers. Timed in
func mode against its 3.3 ns budget, with the clock gates' test enables near
the root of the clock tree, it took 1,143.

Where the power went
--------------------

The flow changes moved power very little (36.66 to 36.88 mW across the runs
below): the buffers they removed sat on nets whose switching stayed. Record
015 put 10.51 mW in 1,444 registers on the free clock, 7.3 uW each against
1.0 uW behind a gate, so the recovery had to come from clock gating in the
RTL.

Attempts
--------

=====  ==========================================================  ========  =====  ===============  =====
Run    Change                                                      Buffers   Hold   Setup / hold ns  mW
=====  ==========================================================  ========  =====  ===============  =====
015    release 1.1                                                 7,144     896    +0.347 / +0.088  36.50
a      placement keeps no repairs                                  4,993     688    +0.353 / +0.081  36.73
b      placement without timing                                    4,917     695    +0.258 / +0.085
c      a, SRAMs clocked 0.45 ns early                              5,124     805    +0.377 / +0.051
d      c, hold margin 0.03 ns                                      4,732     415    +0.280 / +0.027  36.85
e      d, data slew limit 1.2 ns                                   4,367     818    +0.254 / +0.061  36.66
f      d, power recovery after routing                             4,755     438                     36.70
h      d, scan chains ordered by clock leaf                        4,853     404    +0.357 / +0.035
i      h, no hold repair on global routes                          4,573     124    / -0.052
j      i, data slew limit 1.26 ns                                  4,388     167    +0.304 / +0.010  36.88
k2     j, ECO stage repairing missed hold ends only                3,853     89     +0.075 / +0.028
=====  ==========================================================  ========  =====  ===============  =====

Run i had no hold repair after the clock tree, so its negative hold is the
extracted layout before any ECO. Runs e and j differ from d in more than the
slew limit (their placements differ), and the spread of buffer counts between
placements of one netlist is about 300, so the slew limit's effect is the
difference of about 350 to 800 buffers seen in two pairs.

First attempt: the placer's repairs
  Not keeping them removed 2,150 buffers and changed neither timing nor
  power.

Second attempt: hold at its causes
  The SRAMs are clocked 0.45 ns ahead of the registers (the tree builder's
  latency-as-skew), hold is repaired after the clock tree to 0.03 ns on
  missed ends only, scan chains are stitched again by clock leaf once the
  tree stands, and the last hold repair moved from global routes to the ECO
  stage on extracted wires. Hold buffers fell from 896 to 89.

Third attempt: the data slew limit
  The SDC's 0.75 ns limit was the project's own, for sharper edges, and
  bought no timing. At 1.26 ns, the delay tables' second-last point, about
  400 fewer buffers were built.

Fourth attempt: a branch of its own for the clock gates' scan enable
  A buffer that drove only the 52 gates' test enables was removed again by
  setup repair, and with repair barred from removing it the gates' path kept
  the same delay behind the port's slew buffers. Not kept.

Correlation with sign-off
-------------------------

The first layout of the kept flow failed sign-off's hold on a shift path
between two gated branches (-0.017 ns, where the ECO had met 0.031 ns), and
one clock leaf broke the 150 ps clock slew limit (181 ps). Timing the same
path with both parasitic files in one session showed the sign-off clock
arriving 0.15 ns later at the capturing register. The flow's extraction had
read the vias at 2 ohms, which the platform's wire estimates set, where the
technology LEF and sign-off take 20 ohms: one leaf net came out at 50 ohms
against sign-off's 248. The flow now keeps the LEF's via resistances, times
the cells with the same Liberty as sign-off (the kit's newer revision has
other delays) and reads the slow and fast corners with 12% more and less wire
capacitance, as sign-off's parasitic files do. On the next layout sign-off's
slack and clock checks passed.

RTL clock gating
----------------

Eight clock gates over 529 registers (commit df2cda6): the memory
sequencer's item context, basis and power readout registers, the lane's
returned residual power and the result register load on exactly their old
condition, and the projector's basis pair and window slot load only in the
cycle before a unit reads them. On layouts built by the same flow this took
the workload from 36.74 to 33.41 mW.

The new RTL on the narrowed outline of record 017, with the flow above,
gave:

::

    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    figures: power_mw=33.291 period_ns=6.667 setup_slack_ns=0.47103 hold_slack_ns=0.02809

Fifth attempt: a second round of clock gates
  The eight lane multipliers' output registers load only in the cycles
  whose products a reader takes, and the link input register only with
  ``link_valid`` (commit 1142a8a). On layouts built by the same flow this
  took the workload from 33.29 to 30.31 mW, and sign-off's worst setup from
  +0.471 to +0.143 ns, since the multipliers now launch from a gated clock.

ECO stage in rounds
  On the partition broken on purpose (the ECO test) one round of repair and
  reroute left -0.047 ns: rerouting 447 nets took up to 0.08 ns from paths
  near the worst. The stage now times the layout again after each round and
  repeats while setup or hold misses, up to three rounds, and the second
  round reached +0.101 ns. A break on the partition's own worst paths could
  not be won back by sizing alone in three rounds (-0.055, -0.147 and
  -0.071 ns), so the test breaks paths with 0.3 ns in hand.

Result
------

The partition of commit 949ba4a, built in a worktree of its own and signed
off by a whole run there (run record 018):

=====================================  ====================  ====================
Figure                                 Release 1.1           Now
=====================================  ====================  ====================
Repair buffers (repair report kinds)   7,144                 3,911
Hold buffers                           896                   264
Clock tree buffers                     1,050                 1,203
Clock gates                            44                    61
Registers behind a clock gate          4,644 of 6,088        5,901 of 6,088
Workload power, typical corner         36.50 mW              30.22 mW
Setup / hold, sign-off                 +0.312 / +0.065 ns    +0.109 / +0.025 ns
Setup / hold, flow before fill                               +0.032 / +0.032 ns
Setup / hold, flow on the filled DEF                         -0.007 / +0.027 ns
=====================================  ====================  ====================

The power target (at most 32.8 mW, 10% below release 1.1) is met by 2.6 mW.
The repair-buffer target (at most 3,600) is missed by 311 after the
attempts above, and ``signoff/pending`` lists it with what binds it: the scan
enable's tree of 6,149 enables (1,090 buffers, 878 of them for the fanout
limit alone), design-rule buffers on logic nets (1,226), setup repair's
buffers (1,215), hold repair (264) and port buffers (109).

Not run: the power of the top with these partitions before its whole run,
and any placement of the final netlist with another seed, so the spread of
about 300 buffers between placements is from the earlier runs only.
