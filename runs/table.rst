Runs
====

One row for each run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, in ns. Overflow is the global router's,
DRC the detailed router's violation count, and area the core area in mm2.

.. csv-table::
   :header: "Run", "Level", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area", "Record"

   "001", "clutter_partition", "synthesis (1, 2, 3 lanes)", "", "", "", "", "", "", "001-clutter_partition-first-synthesis"
   "002", "presence_engine", "routed and filled, partition's trial abstract, stand-in timing views", "0.565", "0", "0.085", "10", "0", "1.084 (own area)", "002-presence_engine-first-layout"
   "002", "clutter_partition", "placement", "+0.041", "0", "-0.527 (ideal clock)", "", "", "2.05", "002-clutter_partition-placement"
   "003", "clutter_partition", "routed and filled, sign-off timing", "+0.470", "0", "+0.070", "2 edges", "0", "2.05", "003-clutter_partition-routed"
   "004", "clutter_partition", "routed and filled, grid at 20 um, sign-off timing", "+0.408", "0", "+0.089", "", "0", "2.05", "004-clutter_partition-grid"
   "005", "clutter_partition", "whole sign-off run, SIGNOFF PASS", "+0.312", "0", "+0.065", "", "0", "2.05", "005-signoff-partition-and-routed-top"
   "005", "presence_engine", "routed and filled on the partition's views, flow figures", "+0.461", "0", "+0.081", "1 track", "0", "own area 0.94", "005-signoff-partition-and-routed-top"
   "006", "clutter_partition", "metal fill and GDS, first whole sign-off run, SIGNOFF FAIL (structure, record); SRAM pairs set apart for the second", "+0.408", "0", "+0.089", "", "0", "2.05", "006-clutter_partition-signoff"
   "008", "clutter_partition", "RTL freeze, outline measured (64.7% routed)", "", "", "", "", "", "2.05", "008-rtl-freeze"
   "008", "presence_engine", "RTL freeze, outline measured (35.1% routed)", "", "", "", "", "", "own area 0.94", "008-rtl-freeze"
   "009", "clutter_partition", "whole sign-off run on the lane's changed assertions, SIGNOFF PASS", "+0.312", "0", "+0.065", "", "0", "2.05", "009-presence_engine-signoff"
   "009", "presence_engine", "views with wires, scan after the partitions, every check run in groups; flat timing passes", "+0.269", "0", "+0.072", "1 track", "0", "own area 0.94", "009-presence_engine-signoff"
   "010", "presence_engine", "corner of Ch kept clear; every check run in groups; flat timing passes", "+0.050", "0", "+0.091", "none", "0", "own area 0.94", "010-presence_engine-corner"
   "011", "presence_engine", "GDS with each cell once; decks pass; first whole sign-off run, SIGNOFF FAIL (goals, record), both then listed or recorded", "+0.050", "0", "+0.091", "none", "0", "own area 0.94", "011-presence_engine-decks"
   "012", "clutter_partition", "release 1.0 from a clean checkout, whole run and release run SIGNOFF PASS", "+0.312", "0", "+0.065", "", "0", "2.05", "012-release-1.0"
   "012", "presence_engine", "release 1.0 from a clean checkout, whole run SIGNOFF OPEN (die-area goal), release run SIGNOFF FAIL on it", "+0.050", "0", "+0.091", "none", "0", "own area 0.94", "012-release-1.0"
   "013", "presence_engine", "T 790.56 um with P0 on the gcell grid, Tf's bus part without rows; die-area goal met; timing, layout checks and goals run", "+0.258", "0", "+0.101", "none", "0", "own area 0.93", "013-presence_engine-narrow-t"
   "014", "clutter_partition", "release 1.1 from a clean checkout, whole run and release run SIGNOFF PASS", "+0.312", "0", "+0.065", "", "0", "2.05", "014-release-1.1"
   "014", "presence_engine", "release 1.1 from a clean checkout, whole run and release run SIGNOFF PASS", "+0.258", "0", "+0.101", "none", "0", "own area 0.93", "014-release-1.1"
   "015", "clutter_partition", "release 1.1 measured: repair buffers by kind, SRAM clock arrival, workload power split", "+0.312", "0", "+0.065", "", "0", "2.05", "015-repair-and-power-before"
   "015", "presence_engine", "release 1.1 measured: repair buffers by kind, SRAM clock arrival, workload power split", "+0.258", "0", "+0.101", "none", "0", "own area 0.93", "015-repair-and-power-before"
   "016", "clutter_partition", "repair and power attempts on release 1.1's netlist, then RTL clock gating; 3,911 repair buffers, 30.2 mW", "+0.032 (flow)", "0", "+0.032 (flow)", "", "0", "2.01", "016-partition-repair-and-power"
   "017", "presence_engine", "outline of release 1.2: partition 2,287.20 um wide, T 794.40 um, box 14,611,726 um2", "+0.034 (flow)", "0", "+0.072 (flow)", "none", "0", "own area 0.93", "017-outline"
   "018", "clutter_partition", "layouts of commit 949ba4a in a worktree, whole run SIGNOFF PASS, figures recorded", "+0.109", "0", "+0.025", "", "0", "2.01", "018-signoff-release-1.2-layouts"
   "018", "presence_engine", "layouts of commit 949ba4a in a worktree, whole run SIGNOFF PASS, figures recorded; flat timing passes", "+0.422", "0", "+0.070", "none", "0", "own area 0.93", "018-signoff-release-1.2-layouts"
   "019", "clutter_partition", "release 1.2 from a clean checkout of commit 3d01b59, whole run and release run SIGNOFF PASS", "+0.109", "0", "+0.025", "", "0", "2.01", "019-release-1.2"
   "019", "presence_engine", "release 1.2 from a clean checkout of commit 3d01b59, whole run and release run SIGNOFF PASS; flat timing passes", "+0.422", "0", "+0.070", "none", "0", "own area 0.93", "019-release-1.2"
   "020", "both levels", "hand-off views of the release 1.2 layouts with each corner's SPEF; view-check passes", "", "", "", "", "", "", "020-spef-views"
   "021", "clutter_partition", "release 1.2's layout finished again with fill clear of the 255 nets under 0.15 ns; filled layout timed by the flow's extraction (-0.007 / +0.027 before)", "+0.041 (flow, filled)", "0", "+0.036 (flow, filled)", "", "", "2.01", "021-fill-timing"
   "021", "presence_engine", "release 1.2's layout finished again, no net under 0.15 ns; filled layout timed by the flow's extraction", "+0.274 (flow, filled)", "0", "+0.071 (flow, filled)", "", "", "own area 0.93", "021-fill-timing"
   "022", "clutter_partition", "spare cells: 40 islands placed before global placement, routed and filled, flow figures; design and logic groups and early run pass", "+0.202 (flow)", "0", "+0.033 (flow)", "", "0", "2.01", "022-spare-cells"
   "022", "presence_engine", "spare cells: 8 islands in T and one in the port strip, routed and filled, flow figures; design and logic groups and early run pass", "+0.411 (flow)", "0", "+0.072 (flow)", "none", "0", "own area 0.93", "022-spare-cells"
   "023", "clutter_partition", "clock nets kept off the middle SRAM: registers' clock arrival over 0.27 ns (0.51 before), 149 hold buffers (264); slack, electrical and clocks checks pass", "+0.141", "0", "+0.024", "", "0", "2.01", "023-partition-clock-spread"
   "025", "presence_engine", "clock tree power of releases 1.1 and 1.2 split by tree, size and role; 13 tree builds with one input swapped; this branch's top 10.294 mW, its clk tree 2.381 mW; no change to the tree script", "+0.522 (flow)", "0", "+0.071 (flow)", "", "", "own area 0.93", "025-top-clock-power"
   "024", "clutter_partition", "link restart ECO on the 80-island base: 59 spares, 156 nets, no cell added, resized or moved; proved equal to the patched RTL; restart test passes on its netlist (seven trials)", "+0.309 (flow)", "0", "+0.030 (flow)", "", "0", "2.01", "024-link-restart-eco"
   "026", "clutter_partition", "base layout, whole run SIGNOFF PASS; ECO's layout, whole run SIGNOFF PASS with frozen 0 changes; 3,565 repair buffers", "+0.396", "0", "+0.029", "", "0", "2.01", "026-signoff-base-and-eco"
   "026", "presence_engine", "base layout, whole run SIGNOFF PASS; with the ECO's partition every check passes but frozen (tool row); flat timing passes", "+0.261", "0", "+0.072", "", "0", "own area 0.93", "026-signoff-base-and-eco"
   "027", "clutter_partition", "release 1.3 from a clean checkout of commit 6aa7525: the ECO's layout, whole run SIGNOFF PASS and release run SIGNOFF PASS with frozen 0 changes; all four GDS equal record 026's", "+0.396", "0", "+0.029", "", "0", "2.01", "027-release-1.3"
   "027", "presence_engine", "release 1.3 from a clean checkout of commit 6aa7525: with the ECO's partition, whole run SIGNOFF OPEN and release run SIGNOFF FAIL on the frozen check's tool rows alone; flat timing passes", "+0.261", "0", "+0.072", "", "0", "own area 0.93", "027-release-1.3"
   "028", "both", "CI: sign-off's function checks on the ECO's patched RTL as two more steps beside the base's; 37 steps in 23.3 minutes from a clean clone; frozen check tried again, same tool row", "", "", "", "", "", "", "028-ci-eco-function"
