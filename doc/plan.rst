Presence engine specification
=============================

The presence engine removes the static returns of seats and trim from the
radar cube, one range-beam cell at a time, and turns what is left into a
presence map and 16 seat-zone sums for the safety MCU. It runs at 150 MHz
(``clk``) in IHP SG13G2, with an AXI4-Lite port on ``axi_clk`` (75 MHz).
The design has two levels: the hardened partition ``clutter_partition``,
placed four times as ``u_partition_0`` to ``u_partition_3``, and the top
``presence_engine``.

Each cell keeps a unit-norm basis vector over an 8-chirp window of slow time.
For every new chirp a lane projects the window onto the basis, removes the
projection, adds what is left to the cell's frame power, and then turns the
basis a little towards the window and renormalizes it. A static return stays
in the basis and is cancelled, while a person moves and shows up in the
residual. Data flows one way: the front end's beats enter the top, the
distributor deals them to the four partitions, each partition returns one
result per cell and frame, and the top sums the results by zone and writes
them into the presence map.

What is seen at the ports and in the registers of ``presence_engine`` is
given in the Presence engine interface document. This document gives the
arithmetic, the order of beats and results, the units of both levels and the
sizes they are built to.

Cube stream and cell order
--------------------------

A frame holds 1,024 cells of ``C`` chirps. A sample is 12-bit I and Q. A beat
on ``cube_data`` carries two consecutive chirps of one cell: chirp ``2k`` in
bits 31:0 and chirp ``2k+1`` in bits 63:32. In each 32-bit half, I is in bits
15:0 and Q in bits 31:16, each sign-extended from 12 bits. ``cube_first``
marks the first beat of a frame.

Cells are numbered ``c = 256p + 4g + s`` with partition ``p`` (0 to 3), group
``g`` (0 to 63) and slot ``s`` (0 to 3). With ``L`` lanes per partition, group
``g`` belongs to lane ``g mod L`` and round ``g div L``. The frame has
``R = ceil(64 / L)`` rounds. In round ``r`` the lanes that have a group are
``l = 0 .. min(L, 64 - rL) - 1``. The beats of a frame come in this nested
order, outermost first::

    for r in 0 .. R-1
      for k in 0 .. C/2-1            (chirp pair)
        for s in 0 .. 3              (slot)
          for l in active lanes of r
            for p in 0 .. 3          (partition)
              beat: chirps 2k, 2k+1 of cell 256p + 4(rL + l) + s

A frame is therefore ``512 C`` beats long, and the partitions always take
turns beat by beat. A partition sees the same order without the innermost
loop, so its ``n``-th beat is beat ``4n + p`` of the frame.

The order depends on the lane count as follows.

* At one lane there are 64 rounds of one group each. A partition gets, for
  every chirp pair, one beat for each slot of the group, and the group changes
  every ``2C`` beats of the partition.
* At two lanes there are 32 rounds. The two lanes alternate within each slot,
  so a partition gets groups ``2r`` and ``2r + 1`` beat by beat.
* At three lanes rounds 0 to 20 hold three groups each, and round 21 holds
  group 63 alone. Its beats rotate over the partitions only.

The first beats of a frame at two lanes are these.

===== ========= ===== ==== ===== ======
Beat  Partition Group Slot Cell  Chirps
===== ========= ===== ==== ===== ======
0     0         0     0    0     0, 1
1     1         0     0    256   0, 1
2     2         0     0    512   0, 1
3     3         0     0    768   0, 1
4     0         1     0    4     0, 1
5     1         1     0    260   0, 1
6     2         1     0    516   0, 1
7     3         1     0    772   0, 1
8     0         0     1    1     0, 1
9     1         0     1    257   0, 1
...
31    3         1     3    775   0, 1
32    0         0     0    0     2, 3
...
2047  3         1     3    775   126, 127
2048  0         2     0    8     0, 1
===== ========= ===== ==== ===== ======

Partition 0 therefore sees cells 0, 4, 1, 5, 2, 6, 3, 7 for every chirp pair
of round 0, and then cells 8, 12, 9, 13 and so on in round 1.

Frame lengths and frame time
----------------------------

Allowed frame lengths ``C`` are 16, 32, 64 and 128 chirps. ``cfg_chirps``
holds ``C`` itself. Other values are not supported. At one lane only 16, 32
and 64 are allowed, since 128 chirps do not fit the frame time.

A lane completes one cell-chirp update every 16 cycles and two updates per
beat, so a lane takes one beat every 32 cycles. A round takes
``4 x C/2 x 32 = 64C`` cycles whatever the number of active lanes, and a frame
``64 C R`` cycles when the front end keeps up.

===== ====== =========== =========== =========== ===========
Lanes Rounds C = 16      C = 32      C = 64      C = 128
===== ====== =========== =========== =========== ===========
1     64     65,536      131,072     262,144     not allowed
2     32     32,768      65,536      131,072     262,144
3     22     22,528      45,056      90,112      180,224
===== ====== =========== =========== =========== ===========

The longest frames take 262,144 cycles, which is 1.748 ms at 150 MHz. At three
lanes the last round keeps one lane busy and two idle, so the frame takes
180,224 cycles (1.201 ms), 3% more than an even split of the cells would. The
cube port needs one beat every 4 cycles at two lanes, one every 8 at one lane
and one every 2.67 at three.

Lane arithmetic
---------------

All values are two's complement integers. ``floor`` of a division by a power
of two is an arithmetic right shift. ``sat_n(x)`` clamps ``x`` to the range of
an ``n``-bit signed integer. A complex value has a real (I) and an imaginary
(Q) part of the same width.

Each cell has a window ``w_0 .. w_7`` of its last eight samples, ``w_0`` the
oldest and ``w_7`` the newest (12-bit I and Q, integers), and a basis
``u_0 .. u_7`` held in the lane with 18-bit I and Q and 17 fraction bits
(value ``u / 2^17``). In SRAM the basis has 12-bit I and Q with 11 fraction
bits.

Chirps 0 to 6 of a frame only fill the window. From chirp 7 on, each new
sample shifts the window by one (the oldest leaves) and then one update runs:

1. Window energy. ``E = sum_i (Re(w_i)^2 + Im(w_i)^2)`` (at most 2^26).
   ``k = floor(log2 E)`` for ``E >= 1``, and ``k = 0`` for ``E = 0``.
2. Projection. ``S = sum_i conj(u_i) * w_i``, exact (34-bit signed parts).
   ``p = floor(S / 2^13)`` (21-bit signed parts, 4 fraction bits).
3. Residual. ``r_i = sat_20( w_i * 2^4 - floor(p * u_i / 2^17) )`` for each
   part, where ``p * u_i`` is the exact complex product (4 fraction bits).
4. Residual power. ``e = floor( sum_i (Re(r_i)^2 + Im(r_i)^2) / 2^8 )``,
   exact, unsigned. ``e`` is added to the cell's frame power ``P``, an
   unsigned 42-bit sum that starts at zero with the group.
5. Step. With ``m = cfg_step`` (0 to 15),
   ``d_i = floor( conj(p) * r_i * 2^8 / 2^(m + k) )`` for each part, the
   product exact, and ``v_i = sat_20(u_i + d_i)`` (17 fraction bits).
   Because ``|conj(p) r_i|`` scales with ``E``, the step is the same fraction
   of a turn for a strong and a weak cell, and a window that matches the basis
   poorly cannot throw it off the static return.
6. Norm. ``N = sum_i (Re(v_i)^2 + Im(v_i)^2)``, exact (43-bit unsigned, 34
   fraction bits).
7. Inverse square root. If ``N < 2^20`` the basis is reset to the unit basis
   (below). Otherwise ``b = floor(log2 N)``, ``a = b - (b mod 2)`` (even),
   ``x = floor(N / 2^(a - 14))`` (16 bits, 2^14 <= x < 2^16),
   ``j = floor(x / 2^10)`` (16 to 63), and ``y0 = T[j]`` from the table below.
   One Newton step follows:
   ``t = floor(y0^2 / 2^16)``, ``q = floor(x * t / 2^14)``,
   ``h = 3 * 2^16 - q``, ``y = floor(y0 * h / 2^17)``.
8. Renormalize. ``u_i = sat_18( floor(v_i * y / 2^(a/2 - 1)) )`` for each part.

The table holds ``T[j] = round(2^16 / sqrt((j + 0.5) / 16))`` for
``j = 16 .. 63`` (16-bit unsigned):

===== ====== ====== ====== ====== ====== ====== ====== ======
j     +0     +1     +2     +3     +4     +5     +6     +7
===== ====== ====== ====== ====== ====== ====== ====== ======
16    64535  62664  60947  59364  57898  56535  55265  54076
24    52961  51912  50923  49989  49104  48265  47467  46707
32    45983  45292  44630  43997  43390  42808  42248  41710
40    41192  40693  40211  39746  39297  38863  38443  38036
48    37642  37260  36889  36529  36179  35840  35509  35188
56    34875  34571  34274  33985  33703  33427  33159  32897
===== ====== ====== ====== ====== ====== ====== ====== ======

The unit basis has ``u_i = 46341 + 0j`` in the lane and ``724 + 0j`` in SRAM.
A basis is loaded from SRAM as ``u = u_sram * 2^6`` and written back as
``u_sram = sat_12( floor((u + 2^5) / 2^6) )``.

At the end of a group's frame each cell's power is scaled to 16 bits,
``P16 = min( floor(P / 2^cfg_power_shift), 65535 )``.

Widths
~~~~~~

Every width above holds for any 12-bit window and any 18-bit basis, not only
for a unit-norm one, so a testbench may drive the lane with arbitrary values.
The bounds come from the largest magnitudes, ``2^11`` for a window part,
``2^17`` for a basis part and ``2^19`` for a saturated residual or moved basis
part.

==================== ========= ============================================ ==================
Value                Fraction  Bound                                        Width
==================== ========= ============================================ ==================
``E``                0         ``16 x 2^22 = 2^26``                         27 unsigned
``S`` parts          17        ``16 x 2^17 x 2^11 = 2^32``                  34 signed
``p`` parts          4         ``2^32 / 2^13 = 2^19``                       21 signed
``p u_i`` parts      21        ``2 x 2^19 x 2^17 = 2^37``                   39 signed
``r_i`` parts        4         saturated                                    20 signed
``e``                0         ``16 x 2^38 / 2^8 = 2^34``                   35 unsigned
``P``                0         ``121 x 2^34 < 2^41``                        42 unsigned
``conj(p) r_i``      8         ``2 x 2^19 x 2^19 = 2^39``                   41 signed
``v_i`` parts        17        saturated                                    20 signed
``N``                34        ``16 x 2^38 = 2^42``                         43 unsigned
``x``                14        ``2^14 <= x < 2^16``                         16 unsigned
``y0``, ``t``, ``y`` 16        below ``2^16``                               16 unsigned
``q``                16        63,549 to 67,516 over every ``x``            17 unsigned
``h``                16        129,092 to 133,059 over every ``x``          18 unsigned
``v_i y``            33        ``2^19 x 2^16 = 2^35``                       36 signed
==================== ========= ============================================ ==================

``d_i`` itself is not kept. Before saturation it can reach ``2^47`` (``k = 0``
and ``m = 0``), but any value beyond ``2^19 + 2^17`` saturates ``v_i`` in the
same way, so a datapath may clamp ``d_i`` to 21 bits first. With a unit-norm
basis ``p`` and ``r`` are much smaller, ``|conj(p) r| <= 2^7 E``, and ``N``
stays below ``2^37``.

The shift ``m + k - 8`` of the step runs from -8 (a left shift) to 33, and the
renormalizing shift ``a/2 - 1`` from 9 to 20. ``y`` lies between 0.99965 and
1.00003 times ``2^16 / sqrt(x / 2^14)`` for every ``x``, which we checked
over all 49,152 values of ``x``. The largest error is at the bottom of the
table, where ``x`` is just above ``2^14``.

Worked example
~~~~~~~~~~~~~~

Take the unit basis, a window of eight samples ``100 + 0j`` and ``m = 2``.

* ``E = 8 x 100^2 = 80,000``, so ``k = 16``.
* ``S = 8 x 46341 x 100 = 37,072,800`` and ``p = floor(S / 8192) = 4525``
  (4525.49, which is ``100 sqrt(8)`` with 4 fraction bits).
* ``p u_i = 4525 x 46341 = 209,693,025``, and ``floor(p u_i / 2^17) = 1599``,
  so ``r_i = 1600 - 1599 = 1`` for every element.
* ``e = floor(8 / 256) = 0``.
* ``conj(p) r_i = 4525``, so ``d_i = floor(4525 x 256 / 2^18) = 4`` and
  ``v_i = 46345``.
* ``N = 8 x 46345^2 = 17,182,872,200``, so ``b = a = 34`` and
  ``x = floor(N / 2^20) = 16386``, ``j = 16`` and ``y0 = 64535``.
* ``t = 63549``, ``q = 63556``, ``h = 133,052`` and ``y = 65509``.
* ``u_i = floor(46345 x 65509 / 2^16) = 46325``.
* Written back, ``floor((46325 + 32) / 64) = 724``, the SRAM's unit basis.

So the lane basis settles at 46325 rather than 46341. Its norm is 0.9993,
because ``y`` is lowest just above ``x = 2^14``, but the SRAM basis is the unit
basis again and ``e`` stays 0. The floors also bias ``r`` by half an LSB, which
slowly turns the phase of the basis (7 LSB of the SRAM's Q part over a
128-chirp frame with a window of ``-60 + 80j`` at ``m = 3``). A common phase
does not change the span of the basis, so the cancellation is not affected.

Tracker behaviour
-----------------

For a basis at an angle ``theta`` to a static return, one update turns it by
about ``mu theta`` with the gain ``mu = 2^-(m+1) E / 2^k``, which lies between
``2^-(m+1)`` and ``2^-m``. Every setting from 0 to 15 therefore converges
without overshoot. The residual power falls by ``-20 log10(1 - mu)`` dB per
update once the angle is small, so at ``m = 2`` by 1.2 to 2.5 dB per chirp.

Convergence case
~~~~~~~~~~~~~~~~

The case has 25 cells, five clutter levels (amplitudes 2000, 632.456, 200,
63.2456 and 20, which spread the power over 40 dB) at each of five phases
(0.3, 1.1, 2.0, 2.9 and -1.7 rad). Samples are rounded to the nearest integer.
A cell counts as converged at the update after which ``1000 e <= E`` holds for
the rest of a 128-chirp frame, which is a cancellation of 30 dB.

In the static form every sample of a cell is the same, and the basis starts
0.5 rad off the static direction: ``cos(0.5)`` of the unit basis plus
``sin(0.5)`` of ``exp(j 2 pi i / 8) / sqrt(8)``, rounded to the SRAM format
and loaded. In the ramp form, which a testbench can drive through the whole
engine from reset, the samples turn by 0.22002413 rad per chirp, so the unit
basis starts 0.5 rad off the return's direction.

==== =============== ============= =============== =============
Step Static: updates Static: last  Ramp: updates   Ramp: last
     to 30 dB        update        to 30 dB        update
==== =============== ============= =============== =============
0    5               37.9 dB       86              32.0 dB
1    10              37.9 dB       10              35.0 dB
2    19              37.9 dB       19              35.0 dB
3    38              37.9 dB       38              35.0 dB
4    75              37.9 dB       75              35.0 dB
==== =============== ============= =============== =============

The last column gives the weakest cell's ``10 log10(E / e)`` at the last
update. In the static form every cell ends with ``e = 0``, and the figure is
that of the weakest cell's ``E`` with ``e`` taken as one half. In the ramp form
the rounding of the samples limits the weakest cells to 35 dB. At step 0 the
basis follows that rounding noise, and the weakest ramp cells reach 30 dB only
after 86 updates.

Through the engine, the ramp form at step 2 and power shift 0, started again
at chirp 0 in every frame, gives these ratios of the sum of ``E`` over the
frame's updates to ``P + 1``, for the worst of the 25 cells (which sit at
cells ``41 n``).

================= ============== ==============
Setting           First frame    Second frame
================= ============== ==============
1 lane, C = 64    17.9 dB        35.2 dB
2 lanes, C = 128  21.2 dB        35.0 dB
================= ============== ==============

At one lane with 64-chirp frames a setting above 2 needs more than one frame
to converge. The basis carries over in SRAM, so it goes on in the next frame.

Limb through a seat
~~~~~~~~~~~~~~~~~~~

A seat return of 100 sits in the unit basis. A limb sweeps through and gives
one window of ``70, 50, 30, 10, -10, -30, -50, -67`` (Q = 0), after which the
seat alone returns (eight samples of 100). The limb window has ``E = 16,389``,
``k = 14``, ``p = 16`` (1.0) and ``e = 16,387``, so nearly all of it shows in
the residual.

==== ============== ============================
Step Basis turns by ``e`` of the next seat window
==== ============== ============================
0    3.907 mrad     1 (``E = 80,000``, 49 dB)
1    1.953 mrad     0
2    0.977 mrad     0
3    0.486 mrad     0
4    0.243 mrad     0
==== ============== ============================

The seat stays cancelled by at least 49 dB after the limb. A step normalized by
``|p|^2`` instead of ``E`` would have been about 16,000 times larger here and
would have thrown the basis onto the limb.

Lane schedule
-------------

A lane works on the four cells of one group for a whole frame. It takes the
cells in two pairs and makes, for each chirp pair ``k``, the updates (slot 0,
chirp 2k), (1, 2k), (0, 2k+1), (1, 2k+1), then (2, 2k), (3, 2k), (2, 2k+1),
(3, 2k+1), one every 16 cycles at full rate. The next sample of a cell arrives
32 cycles after its previous one, and the renormalized basis is written into
the cell's basis register within those 32 cycles. The window fill of chirps 0
to 6 runs on the same 16-cycle schedule with no update.

The loop from a sample to the cell's next update holds the projection, two
reductions, the inverse square root and the renormalization. Pipeline stages
cannot shorten it, so the datapath is pipelined within the 32 cycles and
shares its multipliers between the steps of one update. An update may start
every 16 cycles, and two updates in flight never use one unit in the same
cycle.

Partition
---------

The partition holds ``L`` lanes (parameter ``LANES``, 1 to 3), its link input
register and a 4-beat input buffer, a beat router, a memory sequencer with the
five SRAMs, and the result output register. It is one design, placed four
times, with the same netlist in each place.

===================== ========= ===== ============================================================
Port                  Direction Width Use
===================== ========= ===== ============================================================
``clk``               in        1     core clock
``rst_n``             in        1     reset, synchronous to ``clk``, from the top's reset pipeline
``link_valid``        in        1     a beat is on the link
``link_first``        in        1     the beat is the partition's first of a frame
``link_data``         in        64    beat, as on ``cube_data``
``link_credit``       out       1     one pulse for each free buffer entry
``result_valid``      out       1     a result word is on the link
``result_data``       out       32    result word
``cfg_chirps``        in        8     ``C``
``cfg_step``          in        4     ``m``
``cfg_power_shift``   in        5     power scaling
``test_mode``         in        1     test mode
``scan_en``           in        1     scan shift enable
``scan_in``           in        4     scan chain inputs
``scan_out``          out       4     scan chain outputs
===================== ========= ===== ============================================================

Every port meets a register one cycle from the top's link station. The frame
settings change only while the engine is stopped, so the partition registers
them once and treats them as static.

Link input, buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat lands in the link input register and moves into the 4-entry buffer.
The partition never refuses a beat, because the distributor sends one only
against a credit. When its SRAM initialization ends the partition sends four
``link_credit`` pulses, one for each buffer entry, and afterwards one pulse for
each beat that a lane takes out of the buffer. The distributor's counters
start at zero, so no beat leaves the top before its partition is ready.

The beat router hands the oldest buffered beat to its lane when that lane has
room, counting lane, slot, chirp pair and round in the order above. A beat
with ``link_first`` restarts the count at lane 0, slot 0, pair 0, round 0.
The top always sends whole frames, because it deals a ``cube_first`` inside
an open frame as an ordinary beat and resets all four partitions with the
core. At the partition's own port the next ``link_first`` can still cut a
frame anywhere, and the partition then restarts as described under Link
restart below, without a reset.

Memory sequencer and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ================================ ================================================
Memory          Macro                            Contents at address ``j`` (cell ``256p + j``)
=============== ================================ ================================================
basis 0         RM_IHPSG13_1P_256x64_c2_bm_bist  bits 63:0 of the SRAM basis (elements 0 and 1,
                                                 and the I part of element 2)
basis 1         RM_IHPSG13_1P_256x64_c2_bm_bist  bits 127:64
basis 2         RM_IHPSG13_1P_256x64_c2_bm_bist  bits 191:128
power 0         RM_IHPSG13_1P_256x64_c2_bm_bist  ``P16`` of frame slots 0 to 3, slot ``h`` in
                                                 bits ``16h+15:16h``
power 1         RM_IHPSG13_1P_256x64_c2_bm_bist  ``P16`` of frame slots 4 to 7, slot ``h`` in
                                                 bits ``16(h-4)+15:16(h-4)``
=============== ================================ ================================================

The SRAM basis is 192 bits, with element ``i`` in bits ``24i+23:24i`` as
``{Q[11:0], I[11:0]}``. The three basis SRAMs are always read and written
together at one address.

After reset the sequencer writes the unit basis into the basis SRAMs and zero
into the power SRAMs at all 256 addresses, one address a cycle. It then reads
the bases of round 0 into the lanes and sends the four credits. From then on
it visits every finished cell in result order, one cell every 4 cycles. A
visit writes the cell's basis back, reads the basis of the group that the lane
takes next in that slot, and updates the cell's power history. The read for
the last round of a frame fetches round 0's bases for the next frame. The
window fill of chirps 0 to 6 leaves the visits several hundred cycles before
the new group's first update needs its basis, so the SRAMs never stall an
update.

In the cycle after the first beat of a frame's chirp pair 1 leaves the
buffer, the router asks the sequencer to reload. The sequencer then reads
round 0's bases into
the lanes once more, as after initialization but without credits, and starts
the frame's result order again at round 0. In a whole frame these are the
bases that the lanes already hold, so the reload changes nothing. After a cut
frame they replace what the cut left in the lanes.

Every SRAM is behind a wrapper, with the BIST inputs tied off and ``A_DLY``
tied to 1. Its read data goes to a 64-bit register at the SRAM's pin edge,
loaded through a clock gate rather than a multiplexer (see Sizes and margins).

Power history and result
~~~~~~~~~~~~~~~~~~~~~~~~

The frame slot is the partition's frame count since reset, modulo 8 (the first
frame after reset is frame 0). At the end of each group the partition writes
``P16`` into the current slot and forms
``mean = floor(sum of the eight slots / 8)`` with the new value included.
After reset every slot is zero, so the mean of the first frame is ``P16 / 8``.

===== ======== ==========================================
Bits  Field    Meaning
===== ======== ==========================================
31:16 ``mean`` 8-frame mean of ``P16``
15:0  ``P16``  this frame's scaled power
===== ======== ==========================================

Each partition sends its results in beat order of the round's last chirp
pair: for round ``r``, slot ``s`` 0 to 3, lane ``l`` over the active lanes, the
result of cell ``4(rL + l) + s``. At two lanes partition 0 thus sends cells 0,
4, 1, 5, 2, 6, 3, 7 after round 0. A result that is ready early is held until
all results before it have gone, so a pause of the cube stream never changes
the order. Results leave at most one every 4 cycles, from a register.

Link restart
~~~~~~~~~~~~

A beat with ``link_first`` that reaches the partition before the open frame
has been dealt in full starts a new frame, and we call the open frame the cut
frame. The partition realigns its lane when the first beat leaves the buffer,
and its memory sequencer with the reload at the new frame's chirp pair 1.
This section describes the released build, which has one lane. What the
ports show (credits, which results still leave and when) is given in the
Presence engine interface document, under Partition links.

Beats of the cut frame that are already in the buffer leave it ahead of the
first beat and are dealt as usual. A lane takes a chirp pair in eight steps,
one every 16 cycles: the beats of slots 0 and 1 with their earlier chirps,
the later chirps of slots 0 and 1 from the pending registers, and the same
for slots 2 and 3. When the first beat reaches the lane, the lane drops every
step of the cut pair that has not run and starts the new frame at step 0. A
step due in that very cycle still runs. The last two steps of a pair whose
four beats were all taken don't wait for a beat, so they run before the new
frame's first step, as they do at every frame start.

=========================== =============================== ==================================
Beats of the cut pair taken Steps of the cut pair that run  Steps dropped
=========================== =============================== ==================================
0 (cut at a pair boundary)  the previous pair's last two,   none
                            for slots 2 and 3
1                           slot 0's earlier chirp          the rest of the pair
2                           slots 0 and 1, with the later   the later chirps not yet stepped,
                            chirps stepped before the first and slots 2 and 3
                            beat arrived
3                           slots 0 and 1, slot 2's earlier slot 2's later chirp and slot 3
                            chirp
=========================== =============================== ==================================

An update already started finishes into its cell's basis register, and a
cell whose last update of the frame ran is finished and visited as usual.
The new frame fills each window again with its own chirps 0 to 6, and its
power starts at chirp 7, so no sample of the cut frame reaches its results.

The reload comes before the new frame's first update at chirp 7. A visit
already issued finishes first, with its write-back, result and basis load.
The lanes clear their finished flags on the reload, so a finished cell not
yet visited is dropped with its result, and the sequencer loads round 0's
bases from the basis SRAMs. At one lane this drops nothing, since a lane finishes its
slots in result order and each finished cell is visited within a few cycles,
long before the reload.

.. list-table::
   :header-rows: 1

   * - Kept
     - Dropped
   * - every cell visited before the reload, with its result, its basis
       written back and its power history slot
     - the steps of the cut pair that had not run
   * - the bases of the groups before the cut group, written back when they
       were visited
     - the basis updates of the cut group's cells that were not visited,
       whose SRAM bases stay those from before the cut frame
   * - cut-frame beats ahead of the first beat in the buffer
     - the bases in the lanes' registers, which the reload loads again from
       the SRAMs

So a cut frame sends, in the usual order, the results of every group dealt in
full and, from a group cut in its last chirp pair, those of the cells whose
last update ran. A frame cut in any other pair sends nothing of the cut group.

The frame slot counts the frames whose last cell was visited, so a cut frame
does not move it. The cells that the cut frame visited wrote its power into
the current slot, and the new frame writes the same slot again. For example,
with frames 0 to 2 whole and frame 3 cut after its first three groups, cells
0 to 11 carry frame 3's power in slot 3, their results include it, and the
next frame replaces it in slot 3 for every cell. The result that follows a
cut therefore has the cut frame's power in no cell's mean.

The restart needs the frame start at every lane. With two or three lanes the
first beat goes to lane 0 alone, so the other lanes would keep their place,
and such a build needs a frame-start flag for each lane.

Top
---

=================== ========================================================
Unit                Function
=================== ========================================================
cube input          input register at the cube pins
distributor         frame counting, beat dealing and ``cube_ready``, one
                    credit counter for each link
link stations       one register station on each link, credit and result
                    path, the same for all four
zone accumulator    looks up each result's zone and adds its mean to the
                    frame's bank of 16 sums
presence-map writer writes each result's mean into the presence map
zone stream         sends the 16 sums of a finished frame and sets the frame
                    and zone interrupt causes
registers           AXI4-Lite slave on ``axi_clk``, control and status
                    registers, zone table and presence map windows
clocks and resets   reset synchronizers with a test bypass, reset pipeline to
                    the partitions, clock-gate wrapper
=================== ========================================================

Cube input and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is taken into the cube input register only when the partition due for
it has a credit, and the credit is spent at that moment. The distributor
deals the beats of an open frame to partitions 0, 1, 2, 3 in turn, counts
``512 C`` of them, and sets ``link_first`` on each partition's first beat
(beats 0 to 3 of the frame). Outside a frame it discards beats until one with
``cube_first`` while ``ENABLE`` is set, and that beat opens a frame only when a
bank of zone sums is free. ``cube_ready`` stays low until every partition has
returned its first four credits.

Zone accumulator
~~~~~~~~~~~~~~~~

The accumulator takes the four result links in a fixed rotation, one link a
cycle. Each link's input register holds its word until that link's turn,
which is never more than 4 cycles away, and a partition sends at most one
word every 4 cycles, so no word is lost and no arbitration is needed. The cell
of a result is known by counting, since every partition sends its results in
the fixed order above. The accumulator reads the cell's zone from the zone
table (word ``c / 4``, bits ``4(c mod 4)+3:4(c mod 4)``) and adds the mean
(result bits 31:16) to that zone's sum. A sum is 26 bits and cannot overflow.

The zone table is enabled only in the cycles that use it: the 256 writes of
zero that clear it after a core reset, one read for each result looked up,
and one read or write for each AXI4-Lite access to the table window. In any
other cycle its enable is low, so an idle engine takes no read power from it.

There are two banks of 16 sums. Frames take the banks in turn from reset. A
frame takes its bank when its first beat is taken and frees it when the zone
stream has sent the bank's word for zone 15. While the older bank is still
being sent, the next frame runs into the other bank. If both are in use at
the next frame's first beat, that beat waits at the cube port until one is
free, so no frame is lost and no two frames share a bank.

Presence-map writer and zone stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The presence map holds in word ``c / 4`` the means of four cells, cell ``c`` in
bits ``16(c mod 4)+15:16(c mod 4)``. The writer writes each result's mean into
its field with the SRAM's bit mask, so no read is needed. The zone table and
the map are also read and written over AXI4-Lite in the cycles the engine
leaves free. The outcome of a bus access meeting the engine on one word is
given in the Presence engine interface document.

When all 1,024 results of a frame are in its bank, the zone stream sends the
16 sums, zone 0 first, each as ``{zone[3:0], frame[1:0], sum[25:0]}``, where
``frame`` is the frame's number modulo 4. It clears each sum as its word is
loaded.

Registers
~~~~~~~~~

The register map is in the Presence engine interface document. In short,
``CTRL`` starts and stops the engine and holds the three frame settings,
which drive ``cfg_chirps``, ``cfg_step`` and ``cfg_power_shift`` of every
partition and change only while the engine is stopped. ``STATUS`` tells when
initialization is done, whether a frame is open or its zone words are waiting,
and the frame count. ``IRQ_STATUS`` and ``IRQ_ENABLE`` drive ``zone_irq``, and
``ZONE_ENABLE`` and ``ZONE_THRESHOLD`` decide which zone sums count as
occupied. The zone table is the customer's, so every cell belongs to one of
the 16 zones, and software keeps a disabled zone for cells outside the seats.

Latency
-------

A beat reaches its partition's input register 3 cycles after it is in the
cube input register, and a result reaches the zone accumulator's input
register 2 cycles after it leaves the partition's output register. Both
latencies are the same for all four partitions, within the 4 cycles that the
requirements allow.

====== =================================== =====================================
Cycle  Beat                                Result
====== =================================== =====================================
t      cube input register                 partition output register
t+1    distributor register                link station
t+2    link station                        accumulator input register
t+3    partition input register
====== =================================== =====================================

A credit pulse takes the forward depth back: the station at ``t+1``, the
distributor's return register at ``t+2``, and it counts from ``t+3``. The
register names that a simulation reads are in the Presence engine interface
document. The lane loop is measured as the cycles from a sample's update start
to the write of the cell's basis register, and must be under 32.

Clocks and resets
-----------------

``clk`` is 150 MHz and ``axi_clk`` is 75 MHz. The SoC supplies both, with each
``axi_clk`` rising edge on a ``clk`` rising edge, so the two are synchronous
and are timed together. There is no asynchronous clock. The AXI4-Lite slave
and its request and response registers run on ``axi_clk``, and everything else
runs on ``clk``. Transfers between the two are single-cycle paths from the
shared edge. The ``clk`` side learns which of its edges is shared from a
toggle register on ``axi_clk``. A signal from ``clk`` to ``axi_clk`` is held
for two ``clk`` cycles from a shared edge, and an AXI4-Lite request is acted on
once, although ``clk`` sees it for two cycles.

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. The core reset reaches the four
partitions through a reset pipeline of equal depth, so all four leave reset
on the same cycle. No port accepts a transfer while the logic behind it is in
reset or is initializing its SRAMs. Each reset's minimum length, and what a
reset of one domain alone does to the other, are given in the Presence engine
interface document.

After a core reset the cube port accepts and discards beats until one has
``cube_first`` set, so a front end that carries on with its frame through the
reset is resynchronised at its next frame. A core reset clears the bases, the
power histories, the zone table and the presence map, and the partitions'
frame count starts again at 0. The zone stream's frame number runs on.

Test
----

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en``
are high and both clocks run at 25 MHz. Every flip-flop is on a scan chain. The
partition has four chains and the top has eight. Top chain ``k`` goes from
``scan_in[k]``, with no top flip-flop on the way, into partition ``k / 2``'s
chain ``2(k mod 2)``, then through its chain ``2(k mod 2) + 1``, and last
through a segment of top flip-flops to ``scan_out[k]``. The partitions' scan
inputs are thus driven from the top's ``scan_in`` ports, as the RTL connects
them. In a segment the ``clk`` flip-flops come before the ``axi_clk`` ones, and
a chain that changes clock does so through a lockup latch. In ``test_mode`` the
reset wrapper passes the reset port straight to the flip-flops, so the
synchronizers and the reset pipeline shift without clearing the chains. Clock
gates use a wrapper on ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable.
The window, basis and history registers are clock gated, since they change at
most once every 16 cycles. The memory sequencer's item registers, the lane's
returned residual power, the result register and the projector's basis pair
and window slot are gated as well, each loading only in the cycles whose value
is used. A flip-flop on the free clock takes about 7 uW at the typical corner
even while it holds, and moving these 529 flip-flops behind eight more gates
took the partition's workload power from 36.74 to 33.41 mW (sign-off's power
check on layouts of the RTL before and after, built by the same flow).

Each lane multiplier's carry-save output registers load only in the cycles
whose products the next cycle reads. These are the projector's issue cycles 1
to 14 and the normalizer's square and renormalize cycles, so a multiplier holds
through the window fill of chirps 0 to 6, between groups and in the idle
cycles of every update. The link input register's samples load only with
``link_valid``, since the buffer takes them only under ``link_valid_q``. The
link valid, first and credit registers stay on the free clock. Gating these
728 flip-flops took the workload power from 33.29 to 30.31 mW, with the
free-clock flip-flops down from 915 to 187 (sign-off's power check on
layouts of the RTL before and after, built by the same flow).

Floorplan
---------

The block is an L around the radar front end, with the notch, about 40% of
the bounding box, at the north-east. The partitions are mirrored, never
rotated, so one abstract serves all four.

====== =============================== ==================================================
Region Place                           Contents
====== =============================== ==================================================
P1     bottom arm, in the elbow        ``u_partition_1``, R0
T      bottom arm, under the notch     top logic, presence map and zone table
P0     east end of the bottom arm      ``u_partition_0``, MY
Ch     between P1 and P2               plain channel for the AXI4-Lite and zone stream bus
Tf     foot of the vertical arm        top logic: P2 and P3 stations, zone stream register
P2     vertical arm, lower             ``u_partition_2``, MX
P3     vertical arm, upper             ``u_partition_3``, MX
Cv     inner edge of the vertical arm  plain channel for P3's buses
====== =============================== ==================================================

A partition's link, result, configuration, reset and scan pins sit at the
north end of its east edge, which the mirroring brings to face T (P0, P1), Tf
(P2) or Cv (P3). Every link therefore starts in T's north half or in Tf. The
cube pins sit on T's north edge, facing the notch, and the AXI4-Lite, zone
stream and ``zone_irq`` pins on the west edge at the mouth of Ch. Inside a
partition the five SRAMs lie in horizontal strips against its west edge with
their pin edges facing the logic, and the lanes sit between the strips and the
pins. In T the presence map lies along the south edge and the zone table above
it, both with their pin edges facing north. Channels are at most 50 um wide
and hold no rows.

The outline is set from the first synthesis. The partition's core is its
measured cell area, with the scan flip-flops counted, plus its five SRAMs, at
62% utilization, and the L is then drawn around four such partitions and the
top's regions. Utilization counts standard cells (taps included, fill left
out) and macros over the core area at global placement. The current figures
and coordinates are in the Floorplan document, and the outline is locked at
RTL freeze.

Sizes and margins
-----------------

Area
~~~~

The 256x64 SRAM is 784.48 x 118.78 um (0.0932 mm2) and the 256x16 SRAM
236.80 x 118.78 um (0.0281 mm2). The partition's five SRAMs take 0.466 mm2, and
the top's two take 0.121 mm2. At 62% utilization a partition's core is

    ``core = (cell area with scan flip-flops + 0.466 mm2) / 0.62``

so every 0.1 mm2 of cells adds 0.16 mm2 of core. The window and basis
registers alone are about 1,900 bits a lane (four windows of 192 bits and four
bases of 288 bits), and each costs a scan flip-flop.

Lane path timing
~~~~~~~~~~~~~~~~

The clock period is 6.667 ns. Setup uncertainty takes 0.2 ns, which leaves
6.467 ns. The capturing register is a scan flip-flop, whose multiplexer adds
about 0.13 ns to the setup at the slow corner, for about 0.25 ns in all. With
5% OCV on the data path, a register-to-register path may take
``(6.467 - 0.25) / 1.05 = 5.92`` ns, of which clock to output takes about
0.4 ns. About 5.5 ns is left for logic and wire in each stage of the lane
datapath.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the SRAM's read data leaves ``A_DOUT`` 5.15 to 5.29 ns after
``A_CLK`` for a light load, which with 5% OCV is about 5.5 ns. Of the 6.467 ns
that leaves about 0.97 ns, and the scan flip-flop's setup and a short wire take
about 0.35 ns of it, so the path has about 0.6 ns to spare. ``A_DOUT`` may
drive only 64 fF. The read register therefore sits at the SRAM's pin edge and
is loaded through a clock gate, since a multiplexer in front of it would take
most of the 0.6 ns. SRAM data and mask inputs need up to 1.05 ns of hold at
the slow corner and 0.64 ns at the fast corner. The clock tree therefore
clocks the SRAMs ahead of the registers, by 0.45 ns at the slow corner and 0.2
to 0.3 ns at the fast one, so that the read path gains that much and the data
and mask inputs need less hold delay, and hold repair covers the rest with
delay cells.

Reference model
---------------

The model is untimed SystemVerilog in two packages under ``model/``, written
for Verilator 5 with ``--binary`` and no DPI. ``lane_model`` is bit-exact to
the lane arithmetic above, and ``engine_model`` builds the whole engine on it,
frame by frame. Testbenches call their functions. ``make -C tests/model`` runs
their self-tests, including ``tracker_test``, which prints the figures of the
tracker section.

Packed types follow the RTL. A sample is ``{Q[11:0], I[11:0]}``, a window
(``window_t``, 192 bits) holds sample ``i`` in bits ``24i+23:24i``, a lane
basis (``basis_t``, 288 bits) holds element ``i`` in bits ``36i+35:36i`` as
``{Q[17:0], I[17:0]}``, and an SRAM basis (``sram_basis_t``, 192 bits) holds
element ``i`` in bits ``24i+23:24i`` as ``{Q[11:0], I[11:0]}``.

=========================================================== ===================================================
``lane_model`` function                                     Result
=========================================================== ===================================================
``lane_update(window, basis, step, basis_next, power)``     one update, ``power`` is ``e`` (35 bits)
``lane_update_trace(...)``                                  the same, returning ``E``, ``k``, ``p``, ``N``,
                                                            ``a``, ``y0`` and ``y``
``window_shift(window, sample)``                            the window after a new sample
``window_energy(window)``, ``energy_exponent(E)``           ``E`` and ``k``
``rsqrt_table(j)``, ``rsqrt_exponent(N)``,                  ``T[j]``, ``a``, ``x``, ``y0`` and ``y``
``rsqrt_mantissa(N)``, ``rsqrt_seed(N)``, ``rsqrt(N)``
``basis_load(stored)``, ``basis_store(basis)``,             SRAM load and write-back, one part's rounding
``store_part(part)``
``sram_word(stored, n)``                                    the 64 bits of basis SRAM ``n``
``unit_basis()``, ``unit_sram_basis()``                     the unit basis in either format
``power_scale(P, shift)``                                   ``P16``
=========================================================== ===================================================

``engine_model`` keeps the stored bases, the power histories, the zone table,
the presence map and both frame counts between calls. ``engine_reset()``
clears all of it as after both resets, and must be called first.
``engine_core_reset()`` clears all but the zone stream's frame number.

=========================================================== ===================================================
``engine_model`` function                                   Result
=========================================================== ===================================================
``engine_configure(lanes, chirps, step, power_shift)``      frame settings
``set_zone(cell, zone)``, ``zone_table_word(word)``         zone table
``set_sample(cell, chirp, sample)``                         input samples of the next frame
``set_stored_basis(cell, basis)``                           a cell's SRAM basis, for lane-level cases
``run_frame()``                                             runs one frame over all 1,024 cells
``engine_frame_lost()``                                     uses up a frame number, as a frame cut by a core
                                                            reset does
``beat_count()``, ``beat_data(n)``, ``beat_first(n)``       the cube stream in order
``beat_cell(n)``, ``beat_pair(n)``, ``beat_partition(n)``   where beat ``n`` goes
``partition_beat_index(p, n)``                              frame beat of partition ``p``'s ``n``-th beat
``result_word(p, n)``, ``result_cell(p, n)``                partition ``p``'s ``n``-th result
``cell_result(c)``, ``cell_frame_power(c)``                 a cell's result word and 42-bit ``P``
``cell_history(c, h)``, ``history_slot()``,                 power history and its SRAM words
``power_sram_word(p, n, j)``
``cell_stored_basis(c)``                                    a cell's SRAM basis after the frame
``presence(c)``, ``presence_word(w)``                       presence map
``zone_sum(z)``, ``zone_word(z)``, ``frame_number()``       zone sums and stream words of the last frame
``frame_rounds(lanes)``, ``frame_cycles(lanes, chirps)``    frame length
``cut_result_bounds(beats, least, most)``                   fewest and most results of a frame cut after
                                                            ``beats`` beats at a partition's link
``run_cut_frame(p, results)``                               runs a cut frame: partition ``p``'s first
                                                            ``results`` cells in result order take the whole
                                                            frame, and the frame slot stays
=========================================================== ===================================================

The model runs whole frames. A frame cut by a core reset is modelled by
``engine_core_reset()`` and ``engine_frame_lost()`` before the next frame, and
a frame cut by a first beat at one partition's link, at one lane, by
``run_cut_frame()``. The partition's timing decides how many results such a
frame sends within the bounds of ``cut_result_bounds()``, so a testbench
counts them and hands the count to the model.
Builds with ``--unroll-count 1`` and ``-CFLAGS -O2`` compile in about a minute
and run a frame in well under a second.
