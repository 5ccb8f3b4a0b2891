Presence engine interface
=========================

The presence engine takes the radar cube from the front end on a 64-bit
stream, deals each beat to one of the four partitions, and collects one result
per cell and frame. From the results it writes a presence map and sends 16
zone sums per frame to the safety MCU, with an interrupt when an enabled zone
is occupied. Software sets it up and reads it back through an AXI4-Lite slave.
This document gives everything seen at the ports of ``presence_engine`` and in
its registers. The cube format, the cell numbering and the result word are
those of the specification and are not repeated here.

Ports
-----

``clk`` runs at 150 MHz and ``axi_clk`` at 75 MHz. Every rising edge of
``axi_clk`` falls on a rising edge of ``clk``, and we call such a ``clk`` edge
a shared edge. All ports are sampled and driven on the rising edge of their
clock.

================= ========= ===== =========== ====================================================
Port              Direction Width Clock       Use
================= ========= ===== =========== ====================================================
``clk``           in        1                 core clock, 150 MHz
``rst_n``         in        1     async       core reset, active low
``axi_clk``       in        1                 AXI4-Lite clock, 75 MHz
``axi_rst_n``     in        1     async       AXI4-Lite reset, active low
``cube_valid``    in        1     ``clk``     a beat is offered
``cube_first``    in        1     ``clk``     the beat is the first of a frame
``cube_data``     in        64    ``clk``     two chirps of one cell
``cube_ready``    out       1     ``clk``     the beat is taken when valid and ready are both high
``zone_valid``    out       1     ``clk``     a zone word is offered
``zone_data``     out       32    ``clk``     zone word
``zone_ready``    in        1     ``clk``     the word is taken when valid and ready are both high
``zone_irq``      out       1     ``clk``     interrupt, active high, level
``s_axi_awaddr``  in        12    ``axi_clk`` write address (byte)
``s_axi_awprot``  in        3     ``axi_clk`` ignored
``s_axi_awvalid`` in        1     ``axi_clk`` write address valid
``s_axi_awready`` out       1     ``axi_clk`` write address ready
``s_axi_wdata``   in        32    ``axi_clk`` write data
``s_axi_wstrb``   in        4     ``axi_clk`` byte strobes
``s_axi_wvalid``  in        1     ``axi_clk`` write data valid
``s_axi_wready``  out       1     ``axi_clk`` write data ready
``s_axi_bresp``   out       2     ``axi_clk`` OKAY (0) or SLVERR (2)
``s_axi_bvalid``  out       1     ``axi_clk`` write response valid
``s_axi_bready``  in        1     ``axi_clk`` write response ready
``s_axi_araddr``  in        12    ``axi_clk`` read address (byte)
``s_axi_arprot``  in        3     ``axi_clk`` ignored
``s_axi_arvalid`` in        1     ``axi_clk`` read address valid
``s_axi_arready`` out       1     ``axi_clk`` read address ready
``s_axi_rdata``   out       32    ``axi_clk`` read data
``s_axi_rresp``   out       2     ``axi_clk`` OKAY (0) or SLVERR (2)
``s_axi_rvalid``  out       1     ``axi_clk`` read data valid
``s_axi_rready``  in        1     ``axi_clk`` read data ready
``test_mode``     in        1     static      test mode, 0 in functional use
``scan_en``       in        1     ``clk``     scan shift enable, 0 in functional use
``scan_in``       in        8     ``clk``     scan chain inputs
``scan_out``      out       8     ``clk``     scan chain outputs
================= ========= ===== =========== ====================================================

Every output is driven straight from a register, and every input goes to a
register through a small amount of logic.

Cube stream
-----------

The cube port is a valid/ready stream. A beat is taken on a ``clk`` edge where
``cube_valid`` and ``cube_ready`` are both high. The front end must hold the
beat, ``cube_first`` included, until it is taken. ``cube_ready`` may go high
or low whether or not a beat is offered, and it does not wait for
``cube_valid``.

A frame is exactly ``512 C`` beats long, where ``C`` is ``CTRL.CHIRPS``, and
its first beat carries ``cube_first``. The engine counts the beats of a frame
itself, so ``cube_first`` only starts a frame. Taken beats are handled as
follows.

=========== ============ ================ ===================================
Frame open  ``ENABLE``   ``cube_first``   Taken beat
=========== ============ ================ ===================================
no          0            any              discarded
no          1            0                discarded
no          1            1                starts a frame, dealt to partition 0
yes         any          any              dealt to the next partition in turn
=========== ============ ================ ===================================

A beat that arrives inside an open frame with ``cube_first`` set is dealt as an
ordinary beat and sets ``IRQ_STATUS.FRAME_ERROR``. The frame closes with its
last counted beat, and the engine then discards beats until the next one with
``cube_first``. A front end that has slipped is therefore taken up again at its
next frame boundary after the current frame ends.

``cube_ready`` is low in the following cases, and high otherwise:

* while the core is in reset, and after it until ``STATUS.INIT_DONE`` is 1,
  which needs every partition to have returned its first credits,
* inside a frame, while the partition due for the next beat has no free
  buffer entry,
* outside a frame while ``ENABLE`` is 1, when partition 0 has no free buffer
  entry or both banks of zone sums are in use. A beat with ``cube_first`` then
  waits for a bank, so no frame is lost and no two frames share a bank.

Beats inside a frame go to the partitions in the order 0, 1, 2, 3, 0, ...
Each partition holds four beats in its input buffer and returns a credit for
every beat it takes out, so at the planned rates ``cube_ready`` is low for
short stretches only. The average rate is one beat every 4 cycles at two
lanes.

Zone stream
-----------

When every result of a frame has been added up, the frame's 16 zone sums are
sent on the zone stream, one 32-bit word per zone, zones 0 to 15 in order.

======= ============ ==================================================
Bits    Field        Meaning
======= ============ ==================================================
31:28   ``zone``     zone index, 0 to 15
27:26   ``frame``    frame number modulo 4 (``STATUS.FRAME_COUNT`` when
                     the frame's first beat was taken)
25:0    ``sum``      sum of the 8-frame means (result bits 31:16) of every
                     cell whose zone table entry is ``zone``
======= ============ ==================================================

A sum cannot overflow, since 1,024 means of at most 65,535 stay below
``2^26``. The stream is a valid/ready stream on ``clk``. A word is taken on an
edge where ``zone_valid`` and ``zone_ready`` are both high, and
``zone_valid`` and ``zone_data`` hold until then.

The engine keeps two banks of zone sums. A frame takes a bank when its first
beat is taken and frees it when its word for zone 15 is taken. While the MCU
holds ``zone_ready`` low, the next frame still runs into the other bank, so a
frame end never mixes two frames. If both banks are in use at the start of the
frame after that, ``cube_ready`` stays low before its first beat, as described
above, and no sum is lost.

For example, with ``zone_ready`` held low from the start of frame 5's stream,
frame 6 runs into the second bank and finishes. Frame 7's first beat waits at
the cube port until the MCU takes frame 5's word for zone 15. Frame 6's words
follow at once.

Interrupt
---------

``zone_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
bit in ``IRQ_ENABLE``. It follows a change of either register within two
``clk`` cycles.

When the word for zone 15 of a frame is taken, the engine sets
``IRQ_STATUS.FRAME_DONE``, and it sets ``IRQ_STATUS.ZONE`` if any zone ``z``
with ``ZONE_ENABLE[z]`` set had a sum greater than ``ZONE_THRESHOLD`` in that
frame. A disabled zone streams its sum like any other but never sets
``IRQ_STATUS.ZONE``. Software can use one zone for cells outside the seats
(a door or the roof, say) and disable it. A change of ``ZONE_ENABLE`` or
``ZONE_THRESHOLD`` while a frame's words are being sent may apply to any of
that frame's zones.

Register map
------------

The AXI4-Lite address is a 12-bit byte address. Address bits 1:0 are ignored,
and ``s_axi_awprot`` and ``s_axi_arprot`` are not used. The space is split in
three windows.

============= ============================================
Address       Contents
============= ============================================
0x000-0x3FF   registers
0x400-0x7FF   zone table, one 32-bit word per table word
0x800-0xFFF   presence map, two 32-bit words per map word
============= ============================================

Registers
~~~~~~~~~

Unused addresses in the register window read as 0 and ignore writes, with an
OKAY response. Reserved bits read as 0. Writes honour ``s_axi_wstrb`` byte by
byte, and a byte whose strobe is low keeps its value.

====== ====================== ====== =======================================
Offset Name                   Access Use
====== ====================== ====== =======================================
0x000  ``CTRL``               RW     enable and frame settings
0x004  ``STATUS``             RO     initialization, run state, frame count
0x008  ``CAPABILITY``         RO     build sizes
0x00C  ``IRQ_STATUS``         W1C    interrupt causes
0x010  ``IRQ_ENABLE``         RW     interrupt enables
0x014  ``ZONE_ENABLE``        RW     zones that may set ``IRQ_STATUS.ZONE``
0x018  ``ZONE_THRESHOLD``     RW     presence threshold for a zone sum
====== ====================== ====== =======================================

``CTRL`` (0x000)

======= =============== ====== ======= ======================================
Bits    Field           Access Reset   Meaning
======= =============== ====== ======= ======================================
0       ``ENABLE``      RW     0       1 runs the engine, 0 stops it at the
                                       end of the open frame
7:1     reserved                0
15:8    ``CHIRPS``      RW     128     chirps per frame ``C`` (16, 32, 64 or
                                       128), drives ``cfg_chirps``
19:16   ``STEP``        RW     0       basis step ``m``, drives ``cfg_step``
23:20   reserved                0
28:24   ``POWER_SHIFT`` RW     0       frame power scaling, drives
                                       ``cfg_power_shift``
31:29   reserved                0
======= =============== ====== ======= ======================================

``CHIRPS`` resets to 128, or to 64 in a build with one lane per partition.

Setting ``ENABLE`` starts the engine, which then waits for a beat with
``cube_first``. Clearing it lets the open frame run to its end. Every beat of
that frame is still taken and dealt, its results are added up and its zone
words are sent, and beats after it are discarded. Setting ``ENABLE`` again
before the frame ends simply keeps the engine running.

``CHIRPS``, ``STEP`` and ``POWER_SHIFT`` may change only while
``STATUS.RUNNING`` is 0. A write to ``CTRL`` while ``STATUS.RUNNING`` is 1
always writes ``ENABLE``, keeps the three settings, and sets
``IRQ_STATUS.CONFIG_ERROR`` if a strobed byte would have changed one of them.
A write of a ``CHIRPS`` value that is not allowed (anything but 16, 32, 64 or
128, and 128 with one lane) also keeps ``CHIRPS`` and sets
``IRQ_STATUS.CONFIG_ERROR``, while the other fields of the write take effect.
The test is made against ``STATUS.RUNNING`` as it was before the write, so one
write may set ``ENABLE`` and change the settings together. The usual sequence
is to clear ``ENABLE``, wait for ``STATUS.RUNNING`` to read 0, write the
settings, and set ``ENABLE``.

``STATUS`` (0x004)

======= =================== ====== ======= ==================================
Bits    Field               Access Reset   Meaning
======= =================== ====== ======= ==================================
0       ``INIT_DONE``       RO     0       the zone table and presence map are
                                           cleared and every partition has
                                           returned its first credit
1       ``RUNNING``         RO     0       ``ENABLE`` is 1, or a frame is open,
                                           or a frame's results are still
                                           arriving
2       ``IN_FRAME``        RO     0       a frame is open at the cube port
3       ``ZONE_PENDING``    RO     0       a frame's zone words wait to be sent
                                           or are being sent
15:4    reserved                   0
31:16   ``FRAME_COUNT``     RO     0       frames started since the AXI4-Lite
                                           reset, modulo ``2^16``
======= =================== ====== ======= ==================================

A frame is started when its first beat is taken, and it gets the number that
``FRAME_COUNT`` held just before. ``FRAME_COUNT`` is cleared by
``axi_rst_n`` only, so it runs on across a core reset. A frame whose first
beat is taken while ``axi_rst_n`` is low, or at the first ``clk`` edge after it
rises, is not counted and carries frame number 0.

``CAPABILITY`` (0x008)

======= ================ ====== ======= =====================================
Bits    Field            Access Value   Meaning
======= ================ ====== ======= =====================================
7:0     ``LANES``        RO     1       lanes per partition in this build
15:8    ``PARTITIONS``   RO     4       partitions
23:16   ``ZONES``        RO     16      zones
31:24   reserved                0
======= ================ ====== ======= =====================================

``IRQ_STATUS`` (0x00C) and ``IRQ_ENABLE`` (0x010)

Both registers have the same fields. A bit of ``IRQ_STATUS`` is set by its
event and cleared by writing 1 to it. Writing 0 has no effect. ``IRQ_ENABLE``
is read and written as usual, and both reset to 0.

===== ================== ====================================================
Bit   Field              Event
===== ================== ====================================================
0     ``ZONE``           a frame's zone words are all sent and an enabled
                         zone's sum was above ``ZONE_THRESHOLD``
1     ``FRAME_DONE``     a frame's zone words are all sent
2     ``FRAME_ERROR``    a beat with ``cube_first`` was taken inside an open
                         frame
3     ``CONFIG_ERROR``   a write to ``CTRL`` could not change a frame setting
31:4  reserved
===== ================== ====================================================

A write-1-to-clear takes effect in one ``clk`` cycle. If an event sets the
same bit in that cycle, the bit stays set, so an event is never lost. An
event after the clear sets the bit again.

``ZONE_ENABLE`` (0x014)

======= ================ ====== ======= =====================================
Bits    Field            Access Reset   Meaning
======= ================ ====== ======= =====================================
15:0    ``ZONES``        RW     0xFFFF  bit ``z`` lets zone ``z`` set
                                        ``IRQ_STATUS.ZONE``
31:16   reserved                0
======= ================ ====== ======= =====================================

``ZONE_THRESHOLD`` (0x018)

======= ================ ====== =========== =================================
Bits    Field            Access Reset       Meaning
======= ================ ====== =========== =================================
25:0    ``THRESHOLD``    RW     0x3FFFFFF   a zone is occupied when its sum is
                                            greater than this value
31:26   reserved                0
======= ================ ====== =========== =================================

At reset no sum can exceed the threshold, so ``IRQ_STATUS.ZONE`` stays clear
until software lowers it.

Zone table
~~~~~~~~~~

The zone table gives every cell a 4-bit zone. Table word ``w`` (0 to 255)
holds the zones of cells ``4w`` to ``4w+3``, cell ``4w+i`` in bits
``4i+3:4i``. It appears at ``0x400 + 4w`` in bits 15:0 of the AXI4-Lite word.
Bits 31:16 read as 0 and ignore writes, and ``s_axi_wstrb[1:0]`` select the
bytes written. For example cell 513 (partition 2, group 0, slot 1) has its
zone in bits 7:4 of the word at 0x600.

The core clears the table after every core reset, so every cell starts in
zone 0. Software must write the table before setting ``ENABLE``.

Presence map
~~~~~~~~~~~~

Map word ``w`` (0 to 255) holds the 16-bit 8-frame means of cells ``4w`` to
``4w+3``, cell ``4w+i`` in bits ``16i+15:16i``. Each 64-bit map word takes two
AXI4-Lite words, bits 31:0 at ``0x800 + 8w`` and bits 63:32 at
``0x804 + 8w``. Cell ``c`` is therefore at byte address ``0x800 + 2c``, in
bits 15:0 when ``c`` is even and bits 31:16 when it is odd. The core clears the
map after every core reset, and every result writes its cell's mean (result
bits 31:16) as it arrives. Software may write the map, with byte strobes.

Engine and bus on one memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine reads the zone table and writes the presence map once for every
result, and it always goes first. An AXI4-Lite access to either window waits
while the engine uses that memory and then runs in the next free cycle. The
engine holds a memory for at most the results of one round in a row, which is
``16 L`` cycles of ``clk`` at ``L`` lanes per partition. No access is lost or
merged, and the outcome follows the order in which the accesses reach the
memory:

* a read of the presence map returns, for each cell, the mean of the latest
  result written before it. During a frame the cells of one word can
  therefore come from different frames,
* a write to the presence map replaces the strobed bytes. The next result of
  a written cell replaces its value again,
* a write to the zone table applies to every result looked up after it. A
  write during a frame can therefore put some of that frame's results into
  the old zone and some into the new one. Software that needs one table per
  frame writes the table while ``STATUS.RUNNING`` is 0.

AXI4-Lite transfers
-------------------

The slave handles one write and one read at a time. A write takes its address
and data in either order or together, and ``s_axi_awready`` and
``s_axi_wready`` then stay low until its response has been taken. A read
works the same way with ``s_axi_arready``. A write and a read can be open
together. They reach the core one after the other, and when both are waiting
the write goes first, so a read taken in the same cycle as a write returns the
written value.

The slave answers SLVERR, with read data 0, only when the core cannot serve
an access (see Resets). Every other access ends with OKAY, unused addresses
included. A register access raises ``s_axi_bvalid`` or ``s_axi_rvalid`` at
the third ``axi_clk`` edge after the later of its own last handshake and the
rise of the response to an access of the other direction that reached the
core before it. A window access takes two edges more and can wait for the
engine, as described above. For example, a write and a read
taken at the same edge H answer at H+3 and H+6.

The registers, the windows and the engine all run on ``clk``. An access is
passed to ``clk`` at a shared edge, acted on exactly once, and its response
comes back at a later shared edge. Two writes to one register take effect in
the order they were taken.

Partition links
---------------

The distributor deals beats to the partitions over credit links, and the
partitions return results over result links. These timings are internal, but
the simulation that checks the latencies reads them.

* A beat reaches its partition's input register exactly 3 ``clk`` cycles
  after it is in the cube input register. The registers on the way are
  ``u_cube_input.cube_valid_q`` (cycle ``t``), ``u_distributor.link_valid_q[k]``
  (``t+1``), ``u_link_station_k.link_valid_q`` (``t+2``, which drives
  ``u_partition_k.link_valid``) and the partition's input register
  (``t+3``).
* A result reaches the zone accumulator's input register,
  ``u_zone_accumulator.result_valid_q[k]``, exactly 2 cycles after it leaves
  the partition's output register (``u_partition_k.result_valid`` high in
  cycle ``t``). The station register ``u_link_station_k.result_valid_q``
  holds it in cycle ``t+1``.
* A credit pulse on ``u_partition_k.link_credit`` in cycle ``t`` passes
  ``u_link_station_k.credit_q`` (``t+1``) and
  ``u_distributor.credit_return_q[k]`` (``t+2``) and is counted in
  ``u_distributor.credit_count[k]`` from cycle ``t+3``.

The depths are the same for all four partitions. ``link_first`` is set on the
first beat of a frame that each partition receives (beats 0 to 3 of the
frame), and it travels with that beat, so each partition sees its frame start
in its input register with the beat latency.

A partition sends its four initial credits in four cycles in a row. A beat
sent to it in the cycle in which the first of them shows at its port leaves
the buffer together with the fourth, the two pulses merge, and the link has
one credit less for good. The top's round trip of 6 cycles never comes near
this, and a testbench at the partition's port must wait for the four credits
before its first beat.

Link restart at a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top never cuts a frame at a partition. At a partition's own port a beat
with ``link_first`` can still arrive before the open frame has been dealt in
full, and the partition then starts the new frame without a reset (Presence
engine specification, Link restart). Its ports show the following, in the
released build with one lane.

Every beat, cut or not, returns one credit when it leaves the buffer, and the
restart sends none of its own. No beat is lost.

The cut frame sends, in the usual order, the results of every group dealt in
full and, from a group cut in its last chirp pair, those of the cells whose
last update ran. With ``n`` beats of the cut frame sent, ``g = floor(n / 2C)``
groups are whole, and the count of results depends on ``n mod 2C``.

====================================== ===========================
Beats sent of the cut group            Results of the cut frame
====================================== ===========================
none (a cut at a group boundary)       ``4g``
up to ``2C - 4`` (a pair before the    ``4g``
last), or ``2C - 3``
``2C - 2`` (two of the last pair)      ``4g`` to ``4g + 2``
``2C - 1`` (three of the last pair)    ``4g + 2``
====================================== ===========================

With two beats of the last pair sent, the lane runs the last updates of slots
0 and 1 about 16 and 32 cycles after it takes slot 1's beat, each only if the
first beat has not reached it by then. For example, at 16 chirps (32 beats a
group) a frame cut after 382 beats has 11 whole groups and two beats of group
11's last pair, and it sends 44 results when the first beat follows at once,
45 when the first beat is sent 36 cycles after the credit of the cut frame's
last beat, and 46 when it is sent 100 cycles after.

The last result of the cut frame leaves the partition at most 64 cycles
after the credit of the new frame's first beat, and at least 64 cycles before
the credit of the new frame's fifth beat, which is its first of chirp pair 1.
Every result before that credit therefore belongs to the cut frame, and every
result after it to the new frame. The new frame's first result leaves at the
end of its round 0, as in any frame, 962 to 1,008 cycles after the credit of
its first beat at 16 chirps. These figures come from the 16 cuts of the
restart test (``make restart-test``). The two bounds on the last result
don't depend on ``C``, since they come from the lane's 16-cycle steps around
the restart.

The cut frame's power stays in the history only until the new frame writes
the same frame slot, so the new frame's means hold none of it.

Resets
------

``rst_n`` resets the core, which is everything on ``clk``, and on ``axi_clk``
it only keeps the slave from taking addresses (see Core reset). ``axi_rst_n``
resets the AXI4-Lite slave on ``axi_clk``, and on ``clk`` it clears only
``STATUS.FRAME_COUNT``. Both are asserted asynchronously and released through
a two-stage synchronizer in each clock domain. The partitions leave reset
together, two ``clk`` cycles after the core.

================= ======================= ====================================
Reset             Minimum length          Why
================= ======================= ====================================
``rst_n``         4 ``clk`` cycles        clears the registers that are reset
                                          synchronously, the crossing
                                          registers and the partitions' reset
                                          pipeline, and lasts until the slave
                                          has lowered its ready outputs
``axi_rst_n``     2 ``axi_clk`` cycles    clears the slave, its crossing
                                          registers and the ``clk`` side's
                                          copy of the reset
================= ======================= ====================================

Both clocks must run while either reset is low. The two resets may be asserted
and released in any order and at any time.

Core reset
~~~~~~~~~~

A core reset stops the engine at once. ``cube_ready``, ``zone_valid`` and
``zone_irq`` go low, and every register except ``STATUS.FRAME_COUNT`` returns
to its reset value, ``ENABLE`` included. A zone stream in progress is cut
short, and the words not yet taken are lost. A frame that was open is lost
too, and its number is not used again. After the reset the core clears the
zone table and the presence map, and each partition clears its own memories
and returns its credits. ``STATUS.INIT_DONE`` then rises and ``cube_ready``
goes high. Beats offered before that wait.

Once software sets ``ENABLE`` again, the cube port discards beats until one
with ``cube_first``, which starts the next frame. That frame's zone words start
again at zone 0, and they carry the next frame number, so the MCU can tell
them from the frame that was cut.

While the core is in reset or initializing, the AXI4-Lite slave takes no new
address. Its ready outputs go low at the second ``axi_clk`` edge after
``rst_n`` falls, so an address can still be taken at the first two edges.
Such an access, like any access still waiting for the core when the reset
comes, completes with SLVERR, and its write may or may not have taken effect
before the reset, which cleared it in any case. While the core is in reset
or initializing, write data is taken only for a write whose address was
taken, and that write completes with SLVERR too. The slave takes addresses
again only once ``STATUS.INIT_DONE`` is 1, so the first access reads
``INIT_DONE`` as 1 and sees the reset values and the cleared memories. In the
one-lane build ``STATUS.INIT_DONE`` and ``cube_ready`` rise at the 285th
``clk`` edge after ``rst_n`` rises, and the first address is taken 7 or 8
``clk`` edges after that.

AXI4-Lite reset
~~~~~~~~~~~~~~~

An AXI4-Lite reset clears the slave at once. Its ready and valid outputs go
low, and a response that had not been taken is dropped. The core keeps
running, and its registers, memories and streams are not touched, apart from
``STATUS.FRAME_COUNT``, which restarts at 0. A write that had been taken but
not answered may or may not take effect. A read has no side effect. The
slave's ready outputs rise at the fifth ``axi_clk`` edge after ``axi_rst_n``
rises, so an address already offered is taken at the sixth, and that access
sees the core's registers as they are.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In test mode the
reset ports reach the flip-flops directly, so the synchronizers and the reset
pipeline shift like any other register. Top chain ``k`` (0 to 7) runs from
``scan_in[k]`` through partition ``k / 2``'s chains ``2 (k mod 2)`` and
``2 (k mod 2) + 1`` and then through a segment of top-level flip-flops to
``scan_out[k]``, in that order.
