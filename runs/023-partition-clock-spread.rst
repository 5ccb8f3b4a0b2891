Partition clock arrival spread
==============================

The partition's clock reaches 6,093 sinks: 6,088 flip-flops and the clock
pins of the five SRAMs. 5,901 of the flip-flops sit behind one of the RTL's
61 clock gates and 187 are on the free clock. The tree script asks for a skew
bound of 0.15 ns and clocks the SRAMs 0.45 ns early at the slow corner, so
that their read data has that much more time to its registers. On release
1.2 the sinks' arrival spread over 0.98 ns at the slow corner and 0.55 ns at
the fast one.

Every arrival below is the late rising edge at the partition alone, with its
``clk`` port at time 0, on the final DEF with sign-off's parasitics, as
``make clock-groups`` gives it (``scripts/clock_groups.tcl``). The flat clock
report of the assembled top adds the top's insertion to the port (0.43 to
0.50 ns at the slow corner on release 1.2), which is why it gives 1.60 to
2.58 ns for the same spread.

Where the spread came from
--------------------------

The intended part is the SRAMs' advance. It came out uneven, from 0.13 ns
(``u_power_sram_0``) to 0.54 ns early against the mean register. The
registers themselves spread over 0.51 ns, where the tree had aimed at 0.15,
and four groups made nearly all of it: twelve sequencer registers on the free
clock (among them the basis SRAMs' address and enables) at up to 2.10 ns, the
86 registers behind the normalizer's first multiplier gate at 1.87 to 1.91 ns,
and the read registers of ``u_basis_sram_0`` and ``u_basis_sram_2`` at 1.77
to 1.88 ns, against a mean of 1.66 ns.

All four hang on clock nets that cross the middle SRAM. Only Metal5 is free
over an SRAM, and it runs east-west, so a clock wire between the rows north
and south of that SRAM has to go round its east end. The tree builder places
and balances with straight wires, and on release 1.2 it joined the two sides
in five nets. Three of them were routed 2.0 to 2.4 mm long where their pins
span 0.5 to 0.9 mm:

::

    net                  pins span   routed    wire delay, estimate   extracted
    clknet_7_0__f_clk    0.46 mm     2.34 mm   0.003 ns               0.201 ns
    clknet_leaf_2_clk    0.54 mm     2.40 mm   0.005 ns               0.193 ns
    clknet_3_0__f_clk    0.85 mm     1.96 mm   0.014 ns               0.123 ns

At the tree step the estimate still showed the registers within 0.10 ns and
the SRAMs within 0.03 ns of each other. The global routes showed about half of
the spread, and the routed wires all of it.

What it cost
------------

Setup. The partition's worst path runs from the first normalizer multiplier
to the normalizer's stage registers, and that group's late clock took up to
0.26 ns from it (sign-off +0.109 ns).

Hold. Of the 264 hold buffers, 181 sit on SRAM inputs, 51 on paths from the
input ports and 32 between registers. 22 of those 32 pad paths whose capture
clock was on average 0.13 to 0.29 ns late (the sequencer into the late
free-clock registers, and paths into the multiplier and read registers). The
SRAM inputs took more than they would at an even advance, because
``u_power_sram_0`` was clocked 0.07 ns after its launching registers at the
fast corner instead of ahead of them.

The change
----------

Before the tree is built, ``flow/clutter_partition/cts.tcl`` now goes through
the port's net and every gate's output net. Clock pins that lie west of the
middle SRAM's east end, on the side away from the net's driver, are moved onto
a buffer locked just past that end (for the port's net, the side with fewer
pins). SRAM clock pins get a buffer of their own, so that the builder can
still clock them early. The gates are locked where placement put them during
the tree step, and the builder is told not to copy gates, since it otherwise
copies the new buffers back beside the SRAM. The step then prints how many
clock nets still have pins on both sides:

::

    clk: 6 registers clock pins north of the middle SRAM on clkbuf_sram_end_north27015
    clk: 2 sram clock pins north of the middle SRAM on clkbuf_sram_end_north27016
    _00337_: 8 registers clock pins south of the middle SRAM on clkbuf_sram_end_south27017
    _00332_: 36 registers clock pins south of the middle SRAM on clkbuf_sram_end_south27018
    _00378_: 98 registers clock pins north of the middle SRAM on clkbuf_sram_end_north27019
    clock nets across the middle SRAM: 1

The one net left has its southern pin 2 um west of the end. The same count on
release 1.2's tree is 5.

We judged the ideas on the placement estimate and the global routes of a
scratch session before running the flow. ``repair_clock_tree`` on the global
routes changed no cell. Copying a crossing net's driver to the far
side after the tree removed the crossings but moved whole branches by up to
0.2 ns, because the builder's balance was lost (1.17 ns at the estimate).
Buffering both sides of every net, and moving the gates to their sinks,
both raised the insertion by 0.16 to 0.35 ns, and moving the gates made the
builder cross the SRAM again with new branches.

Results
-------

Release 1.2 is record 019's build, which the flow reproduced exactly in this
worktree. The new layout is the flow from the tree step on, with sign-off run
as ``signoff run signoff/clutter_partition.toml --only slack,electrical``
and again with ``--only clocks`` (all three checks pass). The repair sessions of ``make repair-report-clutter_partition``
ran, and its summary stopped for want of the power check, so the buffer
counts below come from the same functions on the stage DEFs.

Arrival by group, min to max in ns:

=========================  =====  ===========  ===========  ===========  ===========
Group                      Sinks  Before slow  Before fast  After slow   After fast
=========================  =====  ===========  ===========  ===========  ===========
SRAM clock pins            5      1.120-1.526  0.474-0.768  1.223-1.277  0.552-0.573
SRAM read registers        320    1.615-1.875  0.694-0.865  1.708-1.793  0.758-0.797
lane multipliers           680    1.601-1.913  0.672-0.862  1.691-1.934  0.743-0.851
lane projector             916    1.593-1.664  0.675-0.715  1.667-1.725  0.737-0.770
lane normalizer            705    1.617-1.721  0.698-0.777  1.680-1.798  0.750-0.814
lane inverse square root   94     1.604-1.651  0.697-0.725  1.704-1.779  0.750-0.800
lane capture               484    1.590-1.633  0.670-0.707  1.723-1.770  0.785-0.803
lane windows               672    1.616-1.648  0.706-0.729  1.691-1.742  0.758-0.791
lane bases                 1,152  1.660-1.753  0.749-0.808  1.714-1.824  0.761-0.821
lane power                 207    1.617-1.638  0.700-0.717  1.724-1.748  0.755-0.774
lane beats                 105    1.619-1.664  0.705-0.726  1.685-1.713  0.743-0.779
buffer entries             196    1.606-1.644  0.698-0.718  1.705-1.733  0.770-0.781
sequencer                  290    1.609-1.684  0.699-0.730  1.720-1.770  0.763-0.795
link and result            80     1.602-1.668  0.697-0.706  1.713-1.787  0.777-0.811
free clock                 187    1.591-2.099  0.681-1.021  1.690-1.749  0.743-0.784
all sinks                  6,093  1.120-2.099  0.474-1.021  1.223-1.934  0.552-0.851
=========================  =====  ===========  ===========  ===========  ===========

The registers now spread over 0.27 ns at the slow corner and 0.11 ns at the
fast one (0.51 and 0.35 before), and every SRAM is clocked 0.46 to 0.51 ns
ahead of the mean register at the slow corner and 0.20 to 0.22 ns at the fast
one.

=====================================  ================  ================
Figure                                 Release 1.2       After
=====================================  ================  ================
Flow final setup / hold (ns)           +0.032 / +0.032   +0.071 / +0.031
Sign-off setup, slow (ns)              +0.109            +0.141
Sign-off hold, fast / slow (ns)        +0.025 / +0.096   +0.024 / +0.061
Repair buffers                         3,911             3,875
of which hold                          264               149
of which setup repair (rebuffer)       1,568             1,750
of which fanout                        868               763
Clock tree cells                       1,203             1,234
Cell area (um2)                        842,353           848,751
Sign-off clock skew / port skew (ns)   0.485 / 0.422     0.255 / 0.191
Sign-off clock latency (ns)            1.577             1.651
Sign-off clock slew (ps)               77                61
Hold buffers into SRAM inputs          181               93
Hold buffers between registers         32                2
Slow view, clock insertion             1.94 ns           1.79 ns
Fast view, clock insertion             0.95 ns           0.79 ns
Top flow setup / hold (ns)             +0.357 / +0.063   +0.409 / +0.071
=====================================  ================  ================

The view figures are the first point, at the sharpest input edge, of the
rising ``max_clock_tree_path`` table in the partition's timing views. The top was rebuilt from them with the
flow alone; its sign-off and the flat timing were not run.

Open points
-----------

- The normalizer's first multiplier gate is still 0.18 ns late at the slow
  corner. Its gate stands east of the SRAM's end and its sinks north of the
  SRAM, and its first clock net (0.38 mm straight) was routed 0.74 mm round a
  crowded patch east of that end. It bounds the multiplier to normalizer
  paths at +0.150 ns, now second to a free-clock path at +0.141 ns that has
  no skew in it.
- Setup repair at the tree step went further than before (+0.608 against
  +0.351 ns) and left 182 more buffers and 0.8% more cell area. The extracted
  layout then started the ECO stage at -0.173 ns (76 endpoints), which the ECO
  closed by sizing 171 cells. Release 1.2 had started it at -0.263 ns of hold.
- Not run on the new layout: sign-off's power check, the whole sign-off,
  the top's sign-off and the flat timing across both levels. The change adds
  only clock buffers, so equivalence was not run either.
