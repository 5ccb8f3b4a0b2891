Repair buffers and power before release 1.2
===========================================

This record measures where the repair buffers of release 1.1 sit, what they
repair and what they cost, at both levels, before anything is changed for
release 1.2. The measured build is the release build of record 014 (commit
d68402b), read by the report scripts of commit 0308530. The same report runs
on any later build, so the figures after a change come from the same script.

::

    make repair-report-clutter_partition repair-report-presence_engine \
      FLOW_BUILD=/var/cache/madaripur-cpd/release-build \
      SIGNOFF_BUILD=/var/cache/madaripur-cpd/release-build/signoff/LEVEL

``scripts/repair_report.tcl`` runs five timing sessions on each level: the
routed DEF with sign-off's SPEF files and the platform's Liberty (fast corner
in func and shift mode, slow corner in func mode), and the clock tree database
``3_cts.odb`` with wires estimated from placement and the flow's Liberty (fast
corner, both modes). ``scripts/repair_report.py`` counts the cells of each
stage's DEF, groups the hold chains, and splits the per-instance power table
of sign-off's workload run. Both levels took about 20 s each.

The sessions reproduce sign-off's worst hold slack exactly (partition +0.065
ns, top +0.101 ns). Worst setup at the slow corner reads +0.307 ns on the
partition against sign-off's +0.312 ns, on the same path (SRAM
``u_basis_sram_1`` read data bit 55), and +0.257 ns on the top against
+0.258 ns. The 5 ps come from the delay of one buffer on that path, so the
setup figures below are good to a few picoseconds.

Findings
--------

Rebuffering is the largest repair by far. The partition holds 5,502
``rebuffer`` cells (41,682 um2, 4.8% of its cell area, 2.13 mW), and 5,681 of
them already stand after global placement, so they come from the
timing-driven placement's repair passes rather than from setup repair, which
leaves the count nearly unchanged. The top has 1,825 of them (6.8% of its cell
area, 0.25 mW).

Hold buffers are cheap in power (0.01 mW for 896 in the partition) but take
9,575 um2. Half of the partition's (471) pad the SRAM inputs, where sign-off
then finds +0.238 ns of hold on average and +0.088 ns at worst, against
0.05 ns of uncertainty. The flow's estimate agrees with sign-off on those
endpoints within 7 ps on average, so the padding does not come from a poor
estimate. The flow's hold margin of 0.1 ns for the SRAM inputs stands on top
of what sign-off needs. 112 of the 896 are added after the clock tree, at
routing. At the top, 10 hold buffers sit on the ``scan_en`` tree (910 scan
enable pins), where the flow's estimate is about 0.27 ns more pessimistic than
sign-off.

Every SRAM clock pin is reached before the mean of the registers that launch
into it, by 13 to 58 ps at the fast corner and 20 to 64 ps at the slow one,
which helps hold into the SRAMs. The
read paths have the least setup slack of every SRAM path, +0.307 ns at worst
into the read registers of ``u_basis_sram_1``, whose capturing registers sit
behind the read clock gate and are clocked 31 ps before the SRAM.

Of the partition's 36.50 mW, the registers on the free clock take 10.51 mW
from 1,444 flip-flops, more than twice the 4.64 mW of the 4,644 registers
behind a clock gate, and the clock tree 5.53 mW. 76.3% of the partition's
registers and 59.1% of the top's sit behind a clock gate. The largest
free-clock groups are the sequencer's item basis register and the
projector's window slots, basis pair and multiplier sums.


``clutter_partition``
---------------------

Repair cells by stage
~~~~~~~~~~~~~~~~~~~~~

Cell counts of each stage's DEF, area at ``5_final`` and its share of the standard-cell area (without fill, decap and antenna cells).

==================  =============================  =======  =====  =======  =======  ========  =====
kind                made by                        2_place  3_cts  4_route  5_final  area um2  share
==================  =============================  =======  =====  =======  =======  ========  =====
rebuffer            placement and setup repair     5,681    5,506  5,502    5,502    41,682    4.8%
hold                hold repair                    0        784    896      896      9,575     1.1%
fanout              design rules, fanout           473      315    557      557      4,643     0.5%
load                design rules, slew             77       63     76       76       728       0.1%
max_cap             design rules, capacitance      0        0      0        0        0         0.0%
wire                design rules, wire length      4        4      4        4        33        0.0%
split               design rules, split loads      0        0      0        0        0         0.0%
input               input port buffers             71       71     71       71       1,076     0.1%
output              output port buffers            38       38     38       38       276       0.0%
clkbuf              clock tree                     0        1,050  1,050    1,050    19,652    2.3%
axi_clk_delay       clock delay cells              0        0      0        0        0         0.0%
remap               logic rebuilt by setup repair  0        852    984      984      9,950     1.2%
all repair buffers  without clock tree and remap   6,344    6,781  7,144    7,144    58,012    6.7%
==================  =============================  =======  =====  =======  =======  ========  =====

Hold buffers by the endpoints they serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain of hold buffers is followed to the timing endpoints it reaches and counts in the first group that one of its endpoints falls in. Hold slack (ns) is sign-off's, fast corner, over the endpoints of the group.

=========================================  ======  =======  =========  ================================================  ==========  =========  ===========  ==========
group                                      chains  buffers  endpoints  endpoint pins                                     func worst  func mean  shift worst  shift mean
=========================================  ======  =======  =========  ================================================  ==========  =========  ===========  ==========
into SRAM inputs                           258     471      478        A_DIN[9] 5, A_DIN[48] 5, A_DIN[5] 5, A_DIN[47] 5  +0.088      +0.238     +0.088       +0.238
scan paths (SCD, SCE, lockup, scan ports)  339     340      339        SCD 339                                           +0.068      +0.123     +0.068       +0.123
flip-flop to flip-flop (D pin)             84      85       84         D 84                                              +0.082      +0.102     +0.082       +0.102
=========================================  ======  =======  =========  ================================================  ==========  =========  ===========  ==========

Flow estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack (ns) at the same endpoints from ``3_cts.odb`` with estimated wires, against sign-off's. The difference is estimate minus sign-off per endpoint, and the worst is the largest either way.

=========================================  =====  =========  =============  =============  ===============  ================
group                                      mode   endpoints  estimate mean  sign-off mean  mean difference  worst difference
=========================================  =====  =========  =============  =============  ===============  ================
into SRAM inputs                           func   478        +0.231         +0.238         -0.007           -0.203
into SRAM inputs                           shift  478        +0.231         +0.238         -0.007           -0.203
scan paths (SCD, SCE, lockup, scan ports)  func   339        +0.122         +0.123         -0.000           -0.067
scan paths (SCD, SCE, lockup, scan ports)  shift  339        +0.122         +0.123         -0.000           -0.067
flip-flop to flip-flop (D pin)             func   84         +0.120         +0.102         +0.018           -0.062
flip-flop to flip-flop (D pin)             shift  84         +0.120         +0.102         +0.018           -0.062
=========================================  =====  =========  =============  =============  ===============  ================

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Late rising clock arrival (ns) at A_CLK and at the registers that launch into the SRAM and capture its read data: mean (range), count. The last columns are A_CLK minus each mean.

======================  ======  =====  ==========================  ==========================  =========  ==========
SRAM                    corner  A_CLK  launching registers         capturing registers         to launch  to capture
======================  ======  =====  ==========================  ==========================  =========  ==========
u_basis_sram_0.u_macro  slow    1.716  1.756 (1.704 to 1.784), 88  1.763 (1.755 to 1.773), 64  -0.041     -0.048
u_basis_sram_0.u_macro  fast    0.780  0.801 (0.754 to 0.813), 88  0.810 (0.807 to 0.814), 64  -0.020     -0.030
u_basis_sram_1.u_macro  slow    1.734  1.762 (1.704 to 1.784), 88  1.703 (1.695 to 1.722), 64  -0.028     +0.031
u_basis_sram_1.u_macro  fast    0.789  0.803 (0.754 to 0.813), 88  0.744 (0.740 to 0.750), 64  -0.013     +0.046
u_basis_sram_2.u_macro  slow    1.722  1.759 (1.704 to 1.795), 88  1.765 (1.755 to 1.774), 64  -0.037     -0.043
u_basis_sram_2.u_macro  fast    0.787  0.803 (0.754 to 0.826), 88  0.810 (0.805 to 0.814), 64  -0.016     -0.023
u_power_sram_0.u_macro  slow    1.663  1.704 (1.696 to 1.712), 30  1.729 (1.721 to 1.738), 64  -0.041     -0.066
u_power_sram_0.u_macro  fast    0.734  0.756 (0.752 to 0.759), 30  0.768 (0.765 to 0.772), 64  -0.023     -0.035
u_power_sram_1.u_macro  slow    1.639  1.704 (1.696 to 1.712), 30  1.774 (1.759 to 1.809), 64  -0.064     -0.134
u_power_sram_1.u_macro  fast    0.698  0.756 (0.752 to 0.759), 30  0.815 (0.808 to 0.830), 64  -0.058     -0.117
======================  ======  =====  ==========================  ==========================  =========  ==========

SRAM path slack
~~~~~~~~~~~~~~~

Slack (ns) by pin group, setup at the slow corner and hold at the fast corner, func mode. A_BM of the basis SRAMs has no timed paths (none).

======================  ======  =============  ==========  ===========  ==========  ==========  =========
SRAM                    pins    path           timed pins  setup worst  setup mean  hold worst  hold mean
======================  ======  =============  ==========  ===========  ==========  ==========  =========
u_basis_sram_0.u_macro  A_DOUT  read           64          0.4726       0.6498      1.7543      1.7645
u_basis_sram_0.u_macro  A_ADDR  write/address  8           4.8159       5.1817      0.157       0.2236
u_basis_sram_0.u_macro  A_BM    write/address  64          none         none        none        none
u_basis_sram_0.u_macro  A_DIN   write/address  64          2.5825       3.3343      0.1092      0.1435
u_basis_sram_0.u_macro  A_MEN   write/address  1           4.3033       4.3033      0.2649      0.2649
u_basis_sram_0.u_macro  A_REN   write/address  1           4.1103       4.1103      0.4797      0.4797
u_basis_sram_0.u_macro  A_WEN   write/address  1           4.2632       4.2632      0.2929      0.2929
u_basis_sram_1.u_macro  A_DOUT  read           64          0.307        0.5113      1.7977      1.8122
u_basis_sram_1.u_macro  A_ADDR  write/address  8           5.0825       5.2452      0.1324      0.1868
u_basis_sram_1.u_macro  A_BM    write/address  64          none         none        none        none
u_basis_sram_1.u_macro  A_DIN   write/address  64          1.2265       2.9718      0.0879      0.1458
u_basis_sram_1.u_macro  A_MEN   write/address  1           4.4164       4.4164      0.2518      0.2518
u_basis_sram_1.u_macro  A_REN   write/address  1           4.1195       4.1195      0.4852      0.4852
u_basis_sram_1.u_macro  A_WEN   write/address  1           4.2666       4.2666      0.3086      0.3086
u_basis_sram_2.u_macro  A_DOUT  read           64          0.4826       0.6452      1.7615      1.7708
u_basis_sram_2.u_macro  A_ADDR  write/address  8           5.0646       5.2287      0.1437      0.1996
u_basis_sram_2.u_macro  A_BM    write/address  64          none         none        none        none
u_basis_sram_2.u_macro  A_DIN   write/address  64          2.1852       3.1462      0.0896      0.1566
u_basis_sram_2.u_macro  A_MEN   write/address  1           4.3187       4.3187      0.2502      0.2502
u_basis_sram_2.u_macro  A_REN   write/address  1           4.204        4.2040      0.3891      0.3891
u_basis_sram_2.u_macro  A_WEN   write/address  1           4.3214       4.3214      0.2327      0.2327
u_power_sram_0.u_macro  A_DOUT  read           64          0.4837       0.6713      1.747       1.7546
u_power_sram_0.u_macro  A_ADDR  write/address  8           5.3907       5.5805      0.1039      0.1338
u_power_sram_0.u_macro  A_BM    write/address  64          4.5861       5.2958      0.1182      0.2795
u_power_sram_0.u_macro  A_DIN   write/address  64          5.1448       5.5405      0.0962      0.1674
u_power_sram_0.u_macro  A_MEN   write/address  1           5.0293       5.0293      0.1076      0.1076
u_power_sram_0.u_macro  A_REN   write/address  1           5.1918       5.1918      0.0826      0.0826
u_power_sram_0.u_macro  A_WEN   write/address  1           5.0583       5.0583      0.0838      0.0838
u_power_sram_1.u_macro  A_DOUT  read           64          0.4895       0.6631      1.6363      1.6620
u_power_sram_1.u_macro  A_ADDR  write/address  8           5.1013       5.2790      0.0745      0.1960
u_power_sram_1.u_macro  A_BM    write/address  64          3.7085       4.6067      0.1191      0.4659
u_power_sram_1.u_macro  A_DIN   write/address  64          4.556        5.0535      0.1551      0.3087
u_power_sram_1.u_macro  A_MEN   write/address  1           4.7786       4.7786      0.1519      0.1519
u_power_sram_1.u_macro  A_REN   write/address  1           4.8134       4.8134      0.187       0.1870
u_power_sram_1.u_macro  A_WEN   write/address  1           4.8347       4.8347      0.1493      0.1493
======================  ======  =============  ==========  ===========  ==========  ==========  =========

Workload power at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's per-instance power table of the workload run, in mW.

==============================================  =======  =====  ======
part                                            cells    mW     share
==============================================  =======  =====  ======
combinational, from synthesis                   38,316   12.70  34.8%
registers on the free clock                     1,444    10.51  28.8%
clock tree                                      1,050    5.53   15.2%
registers behind a clock gate                   4,644    4.64   12.7%
repair buffers, rebuffer                        5,502    2.13   5.8%
combinational, rebuilt by setup repair (remap)  984      0.39   1.1%
repair buffers, fanout                          557      0.33   0.9%
clock gates                                     44       0.12   0.3%
repair buffers, input                           71       0.10   0.3%
repair buffers, load                            76       0.02   0.0%
repair buffers, hold                            896      0.01   0.0%
SRAMs                                           5        0.01   0.0%
repair buffers, output                          38       0.00   0.0%
repair buffers, wire                            4        0.00   0.0%
tie cells                                       904      0.00   0.0%
fill, decap and antenna cells                   65,365   0.00   0.0%
total                                           119,900  36.50  100.0%
==============================================  =======  =====  ======

Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 largest register names (bit indices stripped) that no clock gate reaches, in mW.

=============================================================================  ====  =====
register                                                                       bits  mW
=============================================================================  ====  =====
u_sequencer.item_basis_q                                                       208   1.030
g_lane[0].u_lane.u_datapath.u_projector.window_slot_q                          96    0.801
g_lane[0].u_lane.u_datapath.u_projector.basis_pair_q                           72    0.528
link_data_q                                                                    48    0.525
g_lane[0].u_lane.u_datapath.u_projector.g_pair[0].u_multiplier.sum_q           42    0.379
g_lane[0].u_lane.u_datapath.u_projector.g_pair[1].u_multiplier.sum_q           42    0.367
g_lane[0].u_lane.u_datapath.u_projector.g_pair[2].u_multiplier.sum_q           42    0.364
g_lane[0].u_lane.u_datapath.u_projector.g_pair[3].u_multiplier.sum_q           42    0.360
g_lane[0].u_lane.u_datapath.u_projector.g_pair[2].u_multiplier.carry_q         42    0.349
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[1].u_multiplier.sum_q    43    0.349
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[2].u_multiplier.sum_q    43    0.348
g_lane[0].u_lane.u_datapath.u_projector.g_pair[1].u_multiplier.carry_q         42    0.347
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[3].u_multiplier.sum_q    43    0.345
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[0].u_multiplier.sum_q    43    0.345
g_lane[0].u_lane.u_datapath.u_projector.g_pair[0].u_multiplier.carry_q         42    0.343
g_lane[0].u_lane.u_datapath.u_projector.g_pair[3].u_multiplier.carry_q         42    0.338
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[2].u_multiplier.carry_q  43    0.338
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[3].u_multiplier.carry_q  43    0.336
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[1].u_multiplier.carry_q  43    0.333
g_lane[0].u_lane.u_datapath.u_normalizer.g_multiplier[0].u_multiplier.carry_q  43    0.328
=============================================================================  ====  =====


``presence_engine``
-------------------

Repair cells by stage
~~~~~~~~~~~~~~~~~~~~~

Cell counts of each stage's DEF, area at ``5_final`` and its share of the standard-cell area (without fill, decap and antenna cells).

==================  =============================  =======  =====  =======  =======  ========  =====
kind                made by                        2_place  3_cts  4_route  5_final  area um2  share
==================  =============================  =======  =====  =======  =======  ========  =====
rebuffer            placement and setup repair     1,845    1,825  1,825    1,825    14,403    6.8%
hold                hold repair                    0        163    271      271      3,061     1.4%
fanout              design rules, fanout           94       42     49       49       377       0.2%
load                design rules, slew             15       14     22       22       261       0.1%
max_cap             design rules, capacitance      1        1      1        1        7         0.0%
wire                design rules, wire length      0        0      0        0        0         0.0%
split               design rules, split loads      0        0      0        0        0         0.0%
input               input port buffers             101      101    101      101      1,539     0.7%
output              output port buffers            84       84     84       84       611       0.3%
clkbuf              clock tree                     0        531    531      531      6,318     3.0%
axi_clk_delay       clock delay cells              0        3      3        3        45        0.0%
remap               logic rebuilt by setup repair  0        37     37       37       352       0.2%
all repair buffers  without clock tree and remap   2,140    2,230  2,353    2,353    20,260    9.6%
==================  =============================  =======  =====  =======  =======  ========  =====

Hold buffers by the endpoints they serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain of hold buffers is followed to the timing endpoints it reaches and counts in the first group that one of its endpoints falls in. Hold slack (ns) is sign-off's, fast corner, over the endpoints of the group.

=========================================  ======  =======  =========  ==============================================  ==========  =========  ===========  ==========
group                                      chains  buffers  endpoints  endpoint pins                                   func worst  func mean  shift worst  shift mean
=========================================  ======  =======  =========  ==============================================  ==========  =========  ===========  ==========
into SRAM inputs                           106     186      181        A_DIN[8] 2, A_DIN[10] 2, A_BM[11] 2, A_BM[3] 2  +0.101      +0.181     +0.102       +0.181
scan paths (SCD, SCE, lockup, scan ports)  12      14       912        SCE 910, SCD 2                                  +0.202      +0.702     +0.284       +0.290
flip-flop to flip-flop (D pin)             34      71       34         D 34                                            +0.133      +0.322     +0.133       +0.322
=========================================  ======  =======  =========  ==============================================  ==========  =========  ===========  ==========

Flow estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack (ns) at the same endpoints from ``3_cts.odb`` with estimated wires, against sign-off's. The difference is estimate minus sign-off per endpoint, and the worst is the largest either way.

=========================================  =====  =========  =============  =============  ===============  ================
group                                      mode   endpoints  estimate mean  sign-off mean  mean difference  worst difference
=========================================  =====  =========  =============  =============  ===============  ================
into SRAM inputs                           func   181        +0.182         +0.181         +0.001           -0.117
into SRAM inputs                           shift  181        +0.182         +0.181         +0.001           -0.117
scan paths (SCD, SCE, lockup, scan ports)  func   912        +0.436         +0.702         -0.265           -0.315
scan paths (SCD, SCE, lockup, scan ports)  shift  2          +0.196         +0.290         -0.095           -0.095
flip-flop to flip-flop (D pin)             func   34         +0.189         +0.322         -0.134           -0.185
flip-flop to flip-flop (D pin)             shift  34         +0.189         +0.322         -0.134           -0.185
=========================================  =====  =========  =============  =============  ===============  ================

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Late rising clock arrival (ns) at A_CLK and at the registers that launch into the SRAM and capture its read data: mean (range), count. The last columns are A_CLK minus each mean.

============================================  ======  =====  ==========================  ==========================  =========  ==========
SRAM                                          corner  A_CLK  launching registers         capturing registers         to launch  to capture
============================================  ======  =====  ==========================  ==========================  =========  ==========
u_presence_map_writer.u_presence_map.u_macro  slow    2.590  2.610 (2.595 to 2.640), 50  2.623 (2.617 to 2.633), 64  -0.020     -0.032
u_presence_map_writer.u_presence_map.u_macro  fast    0.986  1.026 (1.004 to 1.032), 50  1.008 (1.003 to 1.012), 64  -0.040     -0.021
u_zone_accumulator.u_zone_table.u_macro       slow    2.582  2.623 (2.599 to 2.634), 28  2.638 (2.636 to 2.640), 16  -0.041     -0.056
u_zone_accumulator.u_zone_table.u_macro       fast    0.983  1.013 (1.004 to 1.032), 28  1.011 (1.010 to 1.012), 16  -0.030     -0.028
============================================  ======  =====  ==========================  ==========================  =========  ==========

SRAM path slack
~~~~~~~~~~~~~~~

Slack (ns) by pin group, setup at the slow corner and hold at the fast corner, func mode. A_BM of the basis SRAMs has no timed paths (none).

============================================  ======  =============  ==========  ===========  ==========  ==========  =========
SRAM                                          pins    path           timed pins  setup worst  setup mean  hold worst  hold mean
============================================  ======  =============  ==========  ===========  ==========  ==========  =========
u_presence_map_writer.u_presence_map.u_macro  A_DOUT  read           64          0.6512       0.6630      1.7638      1.7700
u_presence_map_writer.u_presence_map.u_macro  A_ADDR  write/address  8           5.3712       5.4611      0.1268      0.1592
u_presence_map_writer.u_presence_map.u_macro  A_BM    write/address  64          4.5957       5.4257      0.1046      0.2189
u_presence_map_writer.u_presence_map.u_macro  A_DIN   write/address  64          5.4186       5.5568      0.1039      0.1519
u_presence_map_writer.u_presence_map.u_macro  A_MEN   write/address  1           4.7763       4.7763      0.2162      0.2162
u_presence_map_writer.u_presence_map.u_macro  A_REN   write/address  1           4.8925       4.8925      0.152       0.1520
u_presence_map_writer.u_presence_map.u_macro  A_WEN   write/address  1           4.8871       4.8871      0.1414      0.1414
u_zone_accumulator.u_zone_table.u_macro       A_DOUT  read           16          0.8637       0.8704      1.7195      1.7211
u_zone_accumulator.u_zone_table.u_macro       A_ADDR  write/address  8           5.5516       5.6114      0.1094      0.1269
u_zone_accumulator.u_zone_table.u_macro       A_BM    write/address  16          5.3458       5.4383      0.125       0.2237
u_zone_accumulator.u_zone_table.u_macro       A_DIN   write/address  16          5.4782       5.6578      0.1014      0.1408
u_zone_accumulator.u_zone_table.u_macro       A_MEN   write/address  1           4.9458       4.9458      0.1151      0.1151
u_zone_accumulator.u_zone_table.u_macro       A_REN   write/address  1           4.8749       4.8749      0.1751      0.1751
u_zone_accumulator.u_zone_table.u_macro       A_WEN   write/address  1           4.8002       4.8002      0.2134      0.2134
============================================  ======  =============  ==========  ===========  ==========  ==========  =========

Workload power at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's per-instance power table of the workload run, in mW.

The partitions stand in the top's table with no power of their own; with four times the partition's 36.50 mW the whole comes to about 156 mW (156.1 mW in record 014).

======================================================  ======  =====  ======
part                                                    cells   mW     share
======================================================  ======  =====  ======
registers on the free clock                             944     5.61   55.2%
clock tree                                              531     2.49   24.5%
registers behind a clock gate                           1,365   1.46   14.4%
repair buffers, rebuffer                                1,825   0.25   2.5%
combinational, from synthesis                           3,694   0.17   1.7%
clock gates                                             47      0.11   1.1%
repair buffers, input                                   101     0.03   0.3%
SRAMs                                                   2       0.02   0.2%
clock delay cells                                       3       0.01   0.1%
repair buffers, fanout                                  49      0.01   0.1%
repair buffers, hold                                    271     0.00   0.0%
combinational, rebuilt by setup repair (remap)          37      0.00   0.0%
repair buffers, load                                    22      0.00   0.0%
repair buffers, output                                  84      0.00   0.0%
tie cells                                               191     0.00   0.0%
repair buffers, max_cap                                 1       0.00   0.0%
hardened blocks (clutter_partition, timing model only)  4       0.00   0.0%
fill, decap and antenna cells                           29,169  -0.00  -0.0%
total                                                   38,340  10.16  100.0%
======================================================  ======  =====  ======

Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 largest register names (bit indices stripped) that no clock gate reaches, in mW.

======================================  ====  =====
register                                bits  mW
======================================  ====  =====
u_zone_accumulator.engine_mean          48    0.426
u_cube_input.cube_data_q                64    0.375
u_presence_map_writer.data_q            32    0.206
u_presence_map_writer.pending_data      32    0.205
u_control_registers.register_read_data  32    0.202
u_clock_crossing.response_data          32    0.201
u_zone_stream.zone_data                 32    0.186
u_control_registers.zone_threshold      26    0.164
u_zone_accumulator.fresh                32    0.160
u_zone_accumulator.add_base             26    0.145
u_zone_accumulator.read_mean            16    0.142
u_zone_accumulator.add_mean             16    0.137
u_zone_accumulator.group_base           24    0.117
u_axi_lite_slave.s_axi_rdata            32    0.105
u_zone_accumulator.bus_data             16    0.103
u_control_registers.zone_enable         16    0.102
u_axi_lite_slave.request_data           32    0.102
u_axi_lite_slave.w_data                 32    0.102
u_zone_accumulator.table_data_q         16    0.102
u_zone_stream.frame_count               16    0.100
======================================  ====  =====


Not checked
-----------

The timing sessions ran in the router's timer only, not in ``sta``. The flow's
estimate is read with the kit's Liberty (revision 0.1.4) and sign-off's figures
with the platform's copy (0.1.3), as each step reads them, so the estimate
against sign-off mixes both differences. In shift mode the D pins keep their
hold checks, so the shift columns repeat the func ones wherever the same paths
reach an endpoint. A chain is put into one group by its first endpoint class,
and a flip-flop reached only through scan logic without an SCD, SCE or scan
port endpoint counts as flip-flop to flip-flop. The SRAMs' workload power is
what their Liberty gives (0.01 mW for five), which looks low and was not
checked against the kit's data sheet. The report failed as it should on a
build folder without ``4_route.def`` and on a sign-off folder without its
power table; the first of these is a case of ``make own-checks-test``.
