Link restart ECO on the spare cells
===================================

The link restart (Partition, Link input, buffer and credits) is the
partition's first change after release, made on the routed base layout in
the metal layers alone. The RTL change is ``eco/link_restart.patch`` on
release 1.2's RTL, and ``flow/clutter_partition/eco_link_restart.tcl`` wires
the same logic from the base layout's spare cells (``make eco-layout``).
Seven trials on three base layouts led to the final script; every trial ran
the whole ECO, about a minute at four threads.

The change in netlist terms
---------------------------

The script reads the base netlist by register and pin name only:

* a mux4 forms the head entry's ``link_first`` flag from the four
  ``u_buffer.g_entry[*].entry_first_q`` registers and ``read_index_q``;
* the pop is the net on the ``GATE`` pin of the lane's beat clock gate;
* ``pair == 1`` comes from ``u_router.pair_q`` and the head flag;
* two spare flip-flops hold ``u_router.reload_pending_q`` and
  ``u_router.reload_bases_q``, each with its synchronous reset in front of D,
  ``RESET_B`` on a spare tie-high and the clock from the nearest free-running
  leaf with room;
* 22 registers that the reload clears (sequencer state bit 1, credit count
  bit 1, item slot and lane, round and round base, the lane's finished flags)
  get an AND2, an AND3 with one input high or a mux2 that the reload switches
  to 0 in front of D, and the reload's inverted output reaches the ANDs
  through four buffers;
* the sequencer's state bit 0 and credit count bit 0 get an OR2 that sets them
  on the reload (and holds LOAD while the count is not 0), and the lane's
  three ``position_q`` bits an AND2 that clears them on a first beat outside a
  pair's last two steps.

The first trials
----------------

=== ================================== ============ ========= ==================================================
Try Base layout (flow setup before)    Setup after  Failing   Cause and next step
=== ================================== ============ ========= ==================================================
1   40 islands, early (-0.408 ns)      -4.306 ns    94        reload formed from the pop in the same cycle, through
                                                              weak spares over 200 to 1,800 um; the reload became a
                                                              register (``reload_bases_q``), driven from the
                                                              sequencer's end by a buf_8
2   same                               -2.379 ns    73        D gates of the cleared registers 200 to 370 um away,
                                                              taken in list order
3   40 islands, final (+0.202 ns)      -1.565 ns    4         gates taken by least slack first; the last four
                                                              (item slot and lane) got spares 250 um away, about
                                                              1.4 ns there and back
4   same                               -1.419 ns    4         order by slack less wire cost did not help: the
                                                              sequencer has 10 AND2 and AND3 within 150 um and needs
                                                              22; the islands went to 80 with four AND2s each
5   80 islands (+0.312 ns)             -0.371 ns    40        every cleared register positive (+0.26 ns at least),
                                                              but four new loads on reset tree leaves slowed reset
                                                              paths into the projector's registers
6   same                               -1.315 ns    309       reset taken through two buffers, but the tap search
                                                              walked buffers only and found the root, whose driver
                                                              then took 1.99 ns
7   same                               +0.309 ns    0         taps walk buffers and pairs of inverters and take a
                                                              branch with at least 1 ns of slack
=== ================================== ============ ========= ==================================================

The final ECO
-------------

.. image:: 024-clutter_partition-eco.png
   :width: 640

The picture shows the nets that the ECO made, with the SRAMs and the
partition's outline (``SPARES_USED=1 make spare-picture-clutter_partition
FLOW_BUILD=build/eco``). The router's logic and the lane's position gates sit
in the east by the pins, the sequencer's gates in the middle band, and the
reload register's input runs about 1.8 mm between them on its buf_8.


On the base layout of this record (commit 34b109f with the 80 islands), from
``build/eco/clutter_partition/reports/6_eco.rpt``::

    Figure                       Before      After     Filled
    Worst setup slack (ns)        0.312      0.309      0.239
    Setup violators                   0          0          0
    Worst hold slack (ns)         0.030      0.030      0.026
    Hold violators                    0          0          0
    Hold at slow (ns)             0.090      0.090      0.120
    Slew violators                    0          0          0
    Router violations: 0
    Antenna violations: 0
    Cells added: 0, resized: 0, moved: 0

59 spares were taken (26 AND2, 6 AND3, 3 mux2, 7 OR2, 4 NAND2, 3 NOR2, one
mux4, six buf_2, one buf_8 and two flip-flops) of the 1,520 spare gates and
flip-flops. 156 nets were routed again. The cleared registers
keep 1.5 to 3.3 ns of setup slack (2.2 to 3.8 ns before). The partition's LEF
from the ECO's layout equals the base's byte for byte, which ``make
eco-layout`` checks.

Function of the layout
----------------------

``make equivalence-clutter_partition FLOW_BUILD=build/eco
EQUIVALENCE_DESIGN_SUFFIX=_eco`` proves the ECO's final layout equal to the
patched RTL, with ``scan_en`` held at 0::

    clutter_partition: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    clutter_partition: exit 0 after 120 s

An earlier ECO netlist of trial 4 was proved equal in the same way (81 s).
The restart test passes on the ECO's final netlist with the kit's cell
models, every register starting at a random value (``make
restart-test-netlist``, 274 s on a loaded machine), with the same figures as
on the patched RTL::

    FIGURE last_cut_result_after_restart 64
    FIGURE last_cut_result_before_closing_credit 64
    BENCH PASS

Not done here
-------------

The spare flip-flops are on no scan chain, so scan does not cover the two
new registers. The sign-off runs of the base and the ECO layouts are in the
release record.
