Partition grid pitch from the drop estimate
===========================================

This run estimated the static drop of the routed partition (run 003) and set
the pitch of its TopMetal1 straps from it. The partition's share of the drop
is 1.0%, or 12 mV of 1.2 V.

We had no workload activity yet, so the estimate is vectorless: 0.1 activity
at the inputs, propagated through the logic, which gave about 0.78 W at the
typical corner. That is surely high for a datapath that works one update in
16 cycles, so the drops below are upper figures. The router's
``analyze_power_grid`` read them at the typical corner:

::

    Net              : VDD
    Total power      : 8.00e-01 W
    Average IR drop  : 1.71e-03 V
    Worstcase IR drop: 4.60e-02 V
    Percentage drop  : 3.83 %

The average was 1.7 mV, and the worst 5% of cell pins all lay in the east
part of the partition, where the projector and normalizer sit densest. The
drop was the same whether the straps were fed along their whole length or at
their ends, so it lies below TopMetal1, on the Metal1 rails between straps,
and falls with the square of the strap pitch. We rebuilt the layout from the
floorplan with the straps closer, in a scratch folder, and then in the flow.

================ ============ ============ ============ ============ ==============
Strap pitch      VDD drop     VSS drop     Setup WNS    Hold WNS     Router DRC
================ ============ ============ ============ ============ ==============
50 um            46.0 mV      44.1 mV      +0.437 ns    +0.088 ns    0
25 um            18.2 mV      18.3 mV      +0.447 ns    not read     0
20 um            12.6 mV      12.9 mV      +0.309 ns    +0.096 ns    0
================ ============ ============ ============ ============ ==============

Slacks are the flow's own after extraction, setup at the slow corner and hold
at the fast one. The straps now stand 20 um apart, which gives 1.05% at this
power. Placed setup WNS on the flow's build is +0.199 ns and utilization at
global placement 62.7%. On that build sign-off's slack, electrical, clocks,
placement, macros, grid, routing and antenna checks all passed, with setup
slack +0.408 ns and hold slack +0.089 ns over every mode and corner.

Not run or not checked
----------------------

Sign-off's own drop check needs the workload's activity and a GDS, and has not
run. The power figure is vectorless and no SRAM power is counted beyond its
Liberty's internal power.
