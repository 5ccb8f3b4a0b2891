Presence engine specification
=============================

.. Draft: the sections below are settled and bind the RTL, the model and the
   testbench. The remaining sections are being written.

The presence engine removes the static returns of seats and trim from the
radar cube, one range-beam cell at a time, and turns what is left into a
presence map and 16 seat-zone sums for the safety MCU. It runs at 150 MHz
(``clk``) in IHP SG13G2, with an AXI4-Lite port on ``axi_clk`` (75 MHz).
The design has two levels: the hardened partition ``clutter_partition``,
placed four times as ``u_partition_0`` to ``u_partition_3``, and the top
``presence_engine``.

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

At three lanes the last round (r = 21) holds group 63 alone, so its beats
rotate over the partitions only. A partition therefore sees, for each round,
the same order without the innermost loop.

Allowed frame lengths ``C`` are 16, 32, 64 and 128 chirps. ``cfg_chirps``
holds ``C`` itself. Other values are not supported. At one lane only 16, 32
and 64 are allowed, since 128 chirps do not fit the frame time.

Frame time
----------

A lane completes one cell-chirp update every 16 cycles and two updates per
beat, so a lane takes one beat every 32 cycles. A round takes
``4 x C/2 x 32 = 64C`` cycles whatever the number of active lanes, and a frame
``64 C R`` cycles.

===== ======= ======== ===============
Lanes Rounds  Chirps   Frame (cycles)
===== ======= ======== ===============
1     64      64       262,144
2     32      128      262,144
3     22      128      180,224
===== ======= ======== ===============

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
``j = 16 .. 63`` (16-bit unsigned; ``T[16] = 64535``, ``T[63] = 32897``).

The unit basis has ``u_i = 46341 + 0j`` in the lane and ``724 + 0j`` in SRAM.
A basis is loaded from SRAM as ``u = u_sram * 2^6`` and written back as
``u_sram = sat_12( floor((u + 2^5) / 2^6) )``.

At the end of a group's frame each cell's power is scaled to 16 bits,
``P16 = min( floor(P / 2^cfg_power_shift), 65535 )``.

Lane schedule
-------------

A lane works on the four cells of one group for a whole frame. It takes the
cells in two pairs and makes, for each chirp pair ``k``, the updates (slot 0,
chirp 2k), (1, 2k), (0, 2k+1), (1, 2k+1), then (2, 2k), (3, 2k), (2, 2k+1),
(3, 2k+1), one every 16 cycles at full rate. The next sample of a cell arrives
32 cycles after its previous one, and the renormalized basis is written into
the cell's basis register within those 32 cycles. The window fill of chirps 0
to 6 runs on the same 16-cycle schedule with no update.

Power history and result
------------------------

The power SRAMs hold, for cell ``j`` at address ``j``, the 16-bit ``P16`` of
the last eight frames: frame slot ``h`` (0 to 3) in bits ``16h+15:16h`` of
power SRAM 0 and slot ``h`` (4 to 7) in bits ``16(h-4)+15:16(h-4)`` of power
SRAM 1. The frame slot is the partition's frame count since reset, modulo 8
(the first frame after reset is frame 0). At the end of each group the
partition writes ``P16`` into the current slot and forms
``mean = floor(sum of the eight slots / 8)`` with the new value included.
After reset every slot is zero.

The result word is ``{mean[15:0], P16[15:0]}``. Each partition sends its
results in beat order of the last chirp pair: for round ``r``, slot ``s`` 0 to
3, lane ``l`` over the active lanes, the result of cell ``4(rL + l) + s``. A
result that is ready early is held until all results before it have gone, so
a pause of the cube stream never changes the order. Results leave at most one
every 4 cycles.

Resets
------

After a core reset the cube port accepts and discards beats until one has
``cube_first`` set, so a front end that carries on with its frame through the
reset is resynchronised at its next frame.
