Presence engine integration notes
=================================

The presence engine (``presence_engine``) is a hard block of the 60 GHz
in-cabin radar SoC, built in IHP SG13G2. It takes the radar cube from the
front end, removes the static returns of seats and trim in four clutter
partitions, and sends 16 seat-zone sums per frame to the safety MCU, with an
interrupt and an AXI4-Lite slave for software. The block is an L that wraps
the front end at the antenna corner, and the front end's cube port sits right
across the block's inner edge. What is seen at the ports and in the registers
is given in the Presence engine interface document, and the arithmetic and
the order of beats in the Presence engine specification.

Figures that depend on the layout stand in tables, each with the run that
made it. They are those of release 1.3 (run record 027), built from a clean
checkout, with the partition of the link restart ECO signed off and the top
passing every check but the frozen check (see What was not checked). The
outline and the pins were laid out in run record 017, and the releases since
keep them unchanged.

Outline
-------

Coordinates are in um in the block's own frame, with the origin at the outer
corner in the south-west and the notch to the north-east. The bottom arm runs
east along the south edge and the vertical arm north along the west edge. The
SoC places the block with the front end in the notch.

The bottom arm holds ``u_partition_1`` in the elbow, the top's own region T
under the notch, and ``u_partition_0`` at the east end. T holds the top logic
and its two SRAMs, and its north edge carries the cube port. The vertical arm
holds ``u_partition_2`` and ``u_partition_3``, with a short region of top
logic (Tf) at its foot beside the notch. A plain channel (Ch) between
``u_partition_1`` and ``u_partition_2`` carries the AXI4-Lite and zone stream
bus from T to the west edge. The Floorplan document (Top level) gives every
region.

================ ================================================ ====
Figure           Value                                            Run
================ ================================================ ====
Die polygon      (0, 0) (5368.80, 0) (5368.80, 892.08)            017
                 (2431.20, 892.08) (2431.20, 1311.66)
                 (2330.40, 1311.66) (2330.40, 2721.60)
                 (0, 2721.60)
Bounding box     5,368.80 x 2,721.60 um, 14.61 mm2                017
Die area (the L) 9.10 mm2                                         017
Notch            37.8% of the bounding box                        017
Bottom arm       5,368.80 x 892.08 um                             017
Vertical arm     2,330.40 um wide above y = 1,311.66 and          017
                 2,431.20 um wide below it, where Tf stands
================ ================================================ ====

The edges face the following, with the pins that each carries:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Edge
     - Faces
     - Pins
   * - West, x = 0, the outer edge of both arms
     - the SoC's AXI4-Lite interconnect and the safety MCU
     - AXI4-Lite, zone stream, ``zone_irq``, ``axi_clk`` and ``axi_rst_n`` at
       the mouth of Ch, and a supply pin at the west end of each TopMetal2
       strap
   * - South, y = 0
     - the SoC
     - none
   * - East end of the bottom arm, x = 5368.80
     - the SoC's supply ring
     - a supply pin at the east end of each TopMetal2 strap of the bottom arm
   * - North edge of the bottom arm, y = 892.08
     - the notch and the front end
     - cube port, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
       and ``scan_out``, on T's part of the edge
   * - East and north edges of Tf, and the inner edge of the vertical arm
       (x = 2330.40)
     - the notch
     - none
   * - North end of the vertical arm, y = 2721.60
     - the SoC
     - none

The block's wiring takes all the layers from Metal1 to TopMetal2 (signals up
to TopMetal1, the supply grid on TopMetal2). The SoC routes nothing across
it.

Pins
----

The block has 236 signal pins on two edges. On the north edge of the bottom
arm, which faces the notch, 87 pins carry the cube port, ``clk``, ``rst_n`` and
the test pins. They alternate between Metal2 and Metal4, 1.92 um apart, each
0.20 x 0.72 um, with their centres at y = 891.48 and their north ends 0.24 um
short of the edge. All of them are fixed. The table gives them from west to
east. The Cube port pin order document lists the 67 cube pins one by one with
x and layer, as generated from the routed layout. The positions of the other
north pins follow from the same pitch.

========= ================================== ===================== =========== ====
Order     Pins                               x of centres (um)     First layer Run
========= ================================== ===================== =========== ====
1, 2      ``test_mode``, ``scan_en``         2674.08, 2676.00      Metal2      017
3 to 10   ``scan_in[0]`` to ``scan_in[7]``   2677.92 to 2691.36    Metal2      017
11, 12    ``rst_n``, ``clk``                 2693.28, 2695.20      Metal2      017
13 to 79  ``cube_valid``, ``cube_first``,    2697.12 to 2823.84    Metal2      017
          ``cube_data[0]`` to
          ``cube_data[63]``, ``cube_ready``
80 to 87  ``scan_out[0]`` to ``scan_out[7]`` 2825.76 to 2839.20    Metal4      017
========= ================================== ===================== =========== ====

On the west edge, 149 pins sit in the middle of the mouth of Ch, which spans
y = 892.08 to 937.44. They alternate between Metal3 and Metal5, two on each
0.42 um track, and take 31.5 um of the edge. From the south they run
``axi_clk``, ``axi_rst_n``, the ``s_axi_`` ports and then the ``zone_`` ports,
each group in dictionary order of the names, with the first pin of each track
on Metal3. ``zone_valid`` is the northernmost. The exact shapes of both edges
are those of the layout views (see Views).

Each switching port has a buffer beside its pin, so the SoC sees a buffer's
input at each input pin and a buffer's output at each output pin.

Supplies
--------

One supply pair, VDD and VSS, feeds the whole block, the SRAMs' array supply
included. The top grid is TopMetal2 over the whole L, in horizontal straps
10 um wide at a 40 um pitch, with VDD and VSS 10 um apart. The four partitions
have grids of their own on Metal5 and TopMetal1, and the top grid lands on
their TopMetal1 straps wherever it crosses them.

The supply pins are the feed points, 10 x 10 um pieces of the TopMetal2
straps at their west ends and at their east ends in the bottom arm, and the
block has no other supply pins. Every other part of the grid, the VSS strap
along the bottom arm's south edge included, lies under the LEF's TopMetal2
obstruction. Before commit d602221 the grid generator also made a pin of
its own wherever a strap met the die edge: a 2 um piece inside each feed
point, the whole southern VSS strap and 20 TopMetal1 pieces on T's south
edge. These are gone, so the LEF now has 90 VDD and 91 VSS pin shapes where
release 1.0 had 180 and 203.

==== ========= ===================== ===== ========= =======
Net  West edge Bottom arm's east end All   Layer     Run
==== ========= ===================== ===== ========= =======
VDD  68        22                    90    TopMetal2 027
VSS  68        23                    91    TopMetal2 027
==== ========= ===================== ===== ========= =======

The SoC's ring or grid meets the block at both edges and lands on all of its
supply pins. The drop below was measured with each pin held at the supply. A
pin left open, or fed through a longer path than its neighbours, adds drop
that no run has measured. A TopMetal2 line of the SoC wider than 5 um that
runs beside one of the block's straps for more than 50 um must keep 5 um from
it (the PDK's rule TM2.bR). The block's spacing check sees only the block.

The specification allows a static drop of 3% of the supply (36 mV at 1.2 V)
on each rail, from the shared pads to the cells. The sign-off limits give
1.0% (12 mV) of it to the inside of a partition and 2.0% (24 mV) to the top
grid, which is all of the 36 mV. The SoC's share is therefore what the
block's measured drop leaves. That drop is small, because the workload makes
one lane update every 16 cycles.

==== ============== ============= ============ ================== ============
Rail Partition (mV) Top grid (mV) Both levels  Left to the SoC    Run
                                  (mV)         (mV)
==== ============== ============= ============ ================== ============
VDD  0.23           1.84          2.07         33.93              027
VSS  0.20           1.37          1.57         34.43              027
==== ============== ============= ============ ================== ============

The partition's figure comes from its whole sign-off run, and the top
grid's from the top's whole sign-off run, fed at exactly the pins above,
both in the release build of run 027. The sum comes from the check of both
levels on the same two reports (Checks beyond sign-off, IR drop of both
levels). Release 1.2 read 1.98 mV on VDD and 1.47 mV on VSS (run 019), and
release 1.1 2.14 and 1.60 mV (run 014), with 36.5 mW in each partition where
release 1.3 draws 29.9 mW. The drop is taken
at the typical corner on the workload's activity and is an estimate (see What
was not checked). On the same workload the block draws 131.4 mW with its
partitions (run 027), about 108 mA at 1.2 V.

Clocks
------

The SoC supplies ``clk`` at 150 MHz and ``axi_clk`` at 75 MHz from one
source, divided 2:1, so that each rising edge of ``axi_clk`` falls on a
rising edge of ``clk`` at the block's pins. The two clocks are timed together,
and a transfer between them is a single-cycle path from the shared edge.
There is no asynchronous clock. The constraints set ``clk`` to 6.6665 ns, half
a picosecond under its 6.667 ns limit, so that two periods fit one ``axi_clk``
period of 13.333 ns exactly. Both clocks carry 0.2 ns of setup uncertainty
and 50 ps of hold uncertainty in both modes, with 5% derates early and late.
The SoC's jitter and any skew between the two clock pins must fit within that
uncertainty.

Inside the block the two trees are balanced to each other from the pins.
The ``axi_clk`` tree has delay cells at its root, which bring its registers'
mean arrival to within 0.3 ns of that of ``clk`` at the slow corner
(Floorplan, Clock trees). The SoC must therefore deliver the shared edges to both pins at the
same time, although ``clk`` enters on the north edge of the bottom arm and
``axi_clk`` on the west edge, about 2.7 mm apart.

The block's port budgets count from the mean clock arrival at its registers,
not from its pins. The SoC's registers at the cube, zone and AXI4-Lite ports
get their full budget when they are clocked at that arrival, and the SoC's
tree takes each clock pin as a sink with the insertion delay below. An SoC
register clocked earlier than that by some amount loses it from the hold
margin of the data that it sends into the block and from the setup margin of
the data that it takes from the block. Clocked later, it loses it from the
setup margin into the block and from the hold margin out of it.

The insertion is the mean late arrival of the rising edge from the pin, in
the flat timing of both levels (the clock report of ``make signoff`` in run
027; for the top's registers the mean over its input and output registers).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Registers
     - Pin
     - Slow (ns)
     - Fast (ns)
     - Run
   * - Top registers at the cube and zone ports
     - ``clk``
     - 2.661
     - 1.086
     - 027
   * - Top registers at the AXI4-Lite ports
     - ``axi_clk``
     - 2.919
     - 1.171
     - 027
   * - Registers of all four partitions
     - ``clk``
     - 2.446
     - 1.049
     - 027

The figures assume an ``sg13g2_buf_2`` driving each clock pin, as the
constraints assume for each input. A weaker driver adds to them.

Port budgets
------------

The SoC meets the following budgets in the functional mode. A maximum input
delay is the time after the clock edge at the block's registers by which the
SoC's data must be at the pin. A maximum output delay is the time that the
SoC's path from the pin to its register, setup included, may take before the
next edge. The minimum delays are 0. An input may therefore change right at
the edge, and an output may change right after it, so the SoC's path from an
output pin must cover its register's hold time.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 17 17

   * - Ports
     - Direction
     - Clock
     - Max (ns)
     - Min (ns)
   * - ``cube_valid``, ``cube_first``, ``cube_data``
     - in
     - ``clk``
     - 2.6
     - 0
   * - ``cube_ready``
     - out
     - ``clk``
     - 2.6
     - 0
   * - ``zone_ready``
     - in
     - ``clk``
     - 3.3
     - 0
   * - ``zone_valid``, ``zone_data``, ``zone_irq``
     - out
     - ``clk``
     - 3.3
     - 0
   * - ``s_axi_`` inputs
     - in
     - ``axi_clk``
     - 7.0
     - 0
   * - ``s_axi_`` outputs
     - out
     - ``axi_clk``
     - 7.0
     - 0
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 2.2
     - 0
   * - ``scan_out``
     - out
     - ``clk``
     - 2.2
     - 0
   * - ``test_mode``
     - in
     - static
     - held at 0
     - held at 0
   * - ``rst_n``, ``axi_rst_n``
     - in
     - none
     - none (see Resets)
     - none

The cube port has 2.6 ns because the front end is adjacent. The zone stream and
the interrupt have 3.3 ns, and AXI4-Lite has 7.0 ns of its 13.333 ns period for
the far interconnect. In the functional mode ``scan_en`` is timed at the full
``clk`` rate and fans out to every flip-flop and clock gate of the four
partitions. The scan ports get 2.2 ns, less than the cube port, because the
budgets count from the mean clock arrival at the top's registers, and these are
clocked up to 0.4 ns after the partitions' registers, which ``scan_en`` and
``scan_in`` reach, at the slow corner. With 2.6 ns ``scan_en`` missed setup
into the partitions by 0.07 to 0.20 ns once the partitions' views carried their
full clock insertion. The SoC can take no more than these 2.2 ns. Each input is
timed as driven by an ``sg13g2_buf_2``, and each output may drive 15 fF, about
one buffer's input with a short stub. The SoC therefore puts a buffer close to
each output pin.

In the ``shift`` mode ``scan_in`` and ``scan_out`` get 20 ns, half the 40 ns
period. The cube and zone ports keep 3.3 ns and AXI4-Lite 7.0 ns.

With these budgets the block's timing passes in both modes at both corners.
The table gives the worst slack over all of them, in the release build.

============================= ======================================= ====
Check                         Worst slack                             Run
============================= ======================================= ====
Top sign-off, setup           +0.261 ns (``scan_en`` into             027
                              ``u_partition_2``, ``func``, slow)
Top sign-off, hold            +0.072 ns (into the presence map's      027
                              SRAM byte mask, fast)
Flat, both levels, setup      +0.266 ns (``func``, slow)              027
Flat, both levels, hold       +0.029 ns (fast)                        027
============================= ======================================= ====

The partitions' own port budgets (3.3 ns outside in the functional mode and
20 ns in ``shift``) lie inside the block and need nothing from the SoC. The
Partition port budgets document derives them.

Interrupt
---------

``zone_irq`` is an active-high level on ``clk``, driven from a register. It is
high while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``, and it follows a change of either register within two ``clk``
cycles. It goes low during a core reset. The causes are a frame whose zone
words have all been sent, an enabled zone whose sum is above
``ZONE_THRESHOLD``, a ``cube_first`` inside an open frame and a refused frame
setting. Software clears each by writing 1 (Presence engine interface,
Interrupt and Registers). Because the level comes straight from a register,
a receiver on another clock can synchronize it directly.

Resets
------

``rst_n`` resets the core, which is everything on ``clk``, and ``axi_rst_n``
resets the AXI4-Lite slave on ``axi_clk``. Both are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain, and the SoC may drive them from any clock or none. They may be
asserted and released in any order and at any time, but both clocks must run
while either reset is low. The lengths below are from the Presence engine
interface document (Resets), and the testbench uses them.

================= ======================= =================================================
Reset             Minimum length          Effect on the other domain
================= ======================= =================================================
``rst_n``         4 ``clk`` cycles        the slave takes no new address until the core has
                                          initialized, and an access already taken ends with
                                          SLVERR
``axi_rst_n``     2 ``axi_clk`` cycles    the core runs on, and only ``STATUS.FRAME_COUNT``
                                          restarts at 0
================= ======================= =================================================

A core reset alone stops the engine at once. ``cube_ready``, ``zone_valid``
and ``zone_irq`` go low, a zone stream in progress is cut short, and an open
frame is lost. The partitions leave reset together, two ``clk`` cycles after
the core. The core then clears the zone table and the presence map, each
partition clears its memories and returns its credits, and
``STATUS.INIT_DONE`` rises with ``cube_ready``. Software writes the zone table
again after each core reset.

An AXI4-Lite reset alone clears the slave at once and drops a response that
had not been taken. A write that had been taken but not answered may or may
not take effect. The core's registers, memories and streams are not touched.
The interface document (Core reset, AXI4-Lite reset) gives the edges at which
the slave's ready outputs fall and rise around each reset and at which
``STATUS.INIT_DONE`` rises.

The reset ports have no budget. The constraints only bound each from its pin
into the block by one period of its domain (40 ns in ``shift``). In
``test_mode`` the reset ports reach the flip-flops directly, past the
synchronizers, and the tester holds both released through each pattern.

Scan
----

The block has full scan. All its flip-flops are on chains, and each clock
gate (a wrapper on ``sg13g2_slgcp_1``) takes ``scan_en`` on its test enable,
which lets the gated registers shift too. Each partition has four chains, and
the top has eight, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k``
enters partition ``k/2`` at its chain ``2(k mod 2)``, leaves it through chain
``2(k mod 2)+1``, and then runs through a segment of top flip-flops to
``scan_out[k]``. The segment takes its ``clk`` flip-flops first, then a lockup
latch wherever ``axi_clk`` flip-flops follow, and then those. The latch
(``sg13g2_dllrq_1`` on the last ``clk`` leaf) holds the last ``clk`` bit
through the high phase of ``clk``, so that skew between the two trees cannot
lose it. The Floorplan document (Scan chains) gives the reasons for this
order.

In ``shift``, ``test_mode`` and ``scan_en`` are high, both clocks run at
25 MHz with shared rising edges, and both resets are held released. In
functional use ``test_mode`` and ``scan_en`` are 0. The scan ports' budgets
are given under Port budgets.

============================== ======================================== ====
Figure                         Value                                    Run
============================== ======================================== ====
Top chains                     8                                        027
Partition chains               4 in each partition, 1,522 flip-flops    027
                               each (6,088 in all)
Top segments                   288 or 289 flip-flops (2,307 in all)     027
Chain length                   3,332 or 3,333 flip-flops                027
Lockup latches                 3, in chains 2, 3 and 6, on ``clk``      027
Shift cycles for one load      3,333 (133.3 us at 25 MHz)               027
============================== ======================================== ====

The chains are those that the scan shift simulation traced in the final
netlists of the release build (run 027), which shifted through every chain
of both levels. All chains passed, and the same simulation with two of the
partition's scan inputs swapped fails (``make scan-bad``). The two
flip-flops that the link restart ECO took from the spares are on no chain.
The
partitions' 20 SRAMs and the top's two have their BIST inputs tied off. The
zone table and the presence map can be written and read over AXI4-Lite, but
the partitions' SRAMs are reachable only through the engine.

Spare cells and ECOs
--------------------

Each partition holds 80 islands of spare gates and flip-flops and the top
nine, with their inputs tied and their outputs open (Floorplan, Spare cells),
so that a logic fix after tape-out needs new metal masks only. A fix is made
as an ECO on the released layout: the base layers, the pins, their order and
the outline stay as they are, which sign-off's ``[frozen]`` check holds in the
partition. The first such fix, the partition's link restart of release 1.3,
changes only the partition's metal and via layers, from 59 of its 1,520 spare
gates and flip-flops. Its LEF equals the base's byte for byte, so the SoC's
placement and its wiring to the block do not change, and only the GDS and
the partition's timing inside the block are new. The top's own layout is the
base's byte for byte. The hand-off views of release 1.3 come from the ECO's
layouts (``make views VIEWS_FROM=build/eco``).

What was not checked
--------------------

Release 1.3's partition (run 027) is signed off. Its top passes every check
of sign-off but the frozen check and the goals on that check's cell figures,
which the sign-off command cannot judge when the top's layout equals its
start, as it does after an ECO confined to the partition, so the top is not
signed off; ``make eco-top-check`` compares the two layouts byte for byte in
their place. Release 1.2 (run 019) is signed off at both levels. What follows
rests on models or was not checked:

* Sign-off's DRC and LVS take the partition as a black box that passed its
  own decks, and the kit's SRAMs as black boxes whose pins and metal are
  checked but not their insides.
* The top's sign-off timing and its clock tree read the partitions through
  their LEF and Liberty views. Only the flat timing reads both levels'
  netlists and extracted wires, and the insertion delays above come from it.
* The SRAMs are timed by the PDK's Liberty at the slow, typical and fast
  corners. Their fast view is at -55 C, where the cells' is at -40 C.
  Placement, routing and extraction see the SRAMs only as LEF abstracts.
* The power and the static drop are taken at the typical corner only, with
  the SRAMs' typical models and the partitions at the power of their own run.
  Both are estimates.
* No mode times the capture cycle with ``test_mode`` high and ``scan_en``
  low. The functional mode covers it with ``test_mode`` at 0, which differs
  only in the reset path.
* No test patterns have been generated and no fault coverage has been
  measured. Only the shift through the chains was simulated.
* The constraints set no slew limit on the clock paths. Sign-off reads the
  slew at the registers' clock pins at the typical corner only (62 ps, run
  027).
* How much skew between ``clk`` and ``axi_clk`` at the pins the transfers
  between them can take was not measured beyond the uncertainty that they
  were timed with.
* The SPEF views are the flow's extraction, not sign-off's, and leave out
  the metal fill (see Views). Wire resistance is not scaled by corner.
* The pending list holds the top's utilization (33.2% at global placement
  against 62%), the project's own target, and the frozen check of the top
  with the ECO's partition, which the sign-off command refuses because the
  top's layout equals its start. Neither changes the boundary.

Views
-----

The views below were made from the release 1.3 layouts, the ECO's, at
commit 6aa7525 (run record 027), with the partition 2,287.20 um wide and the
L of run 017. ``doc/views_table.rst`` is generated by ``scripts/views_table.py`` in
that build and copied here unchanged. The top's LEF carries the L on its
OVERLAP layer and blocks every layer over the L only, so the SoC can route
over the notch. Its supply pins are the 90 VDD and 91 VSS feed points given
above. The LEF, the Liberty files and the SDC files of both levels were read
back in the layout tool and the timer and held to the final layouts (run
027): 238 pins of the top, 456 arcs at each corner, and constraints that time
every port as the committed files do, within 5.2 ps. The partition's 131 pins
and 222 arcs at each corner were read back in the same way, with no
difference.
Each corner's timing view was written in a session that loaded that corner
alone.

Each level has one SPEF for each corner. The three files hold the same
wires, the flow's own extraction of the final layout without its metal fill,
and differ only in their C_UNIT line: 1.12 PF at the slow corner, 1 PF at the
typical corner and 0.88 PF at the fast corner. A timer that reads each file
at its own corner therefore sees 12% more wire capacitance at slow and 12%
less at fast, as the flow's timing and sign-off see it. The resistance is the
same at every corner (R_UNIT 1 OHM), as in sign-off. The top's Liberty view of
a corner was written from that corner's SPEF. For flat timing the SoC reads
the partition's SPEF once for each of the four instances (``read_spef
-path u_partition_0`` and so on).

For example, the partition's clock input net reads 5.507 fF at slow,
4.917 fF at typical and 4.327 fF at fast. Read back in the timer, every net of
both levels came within 0.0002 fF of the flow's nominal extraction times its
corner's scale (run 020).

Note that sign-off extracts in OpenROAD, and the flow in the layout tool.
With the same rules file sign-off reads 4.4% less total wire capacitance
than these files in the partition and 1.2% less at the top, and about 0.5%
more resistance (run 020). Neither sign-off nor the files count the metal
fill, which adds 4.2% in the partition and 6.4% at the top in the flow's
extraction.

.. include:: views_table.rst
