# The base top with the partition of the link restart ECO. The top's own
# layout does not change.
include = "signoff/presence_engine.common.toml"
design = "designs/presence_engine_eco.json"

[files]
synth = "build/presence_engine/synth.v"
def = "build/eco/presence_engine/5_final.def"
gds = "build/eco/presence_engine/presence_engine.gds"

[[macro]]
name = "clutter_partition"
lef = "build/eco/clutter_partition/clutter_partition.lef"
gds = "build/eco/clutter_partition/clutter_partition.gds"
lib = { slow = "build/eco/clutter_partition/clutter_partition_slow.lib", typical = "build/eco/clutter_partition/clutter_partition_typ.lib", fast = "build/eco/clutter_partition/clutter_partition_fast.lib" }
report = "build/signoff/clutter_partition_eco/report.json"

[frozen]
start = "build/presence_engine/5_final.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
reason = "the top takes the partition of the ECO, whose LEF equals the base's, and keeps its own layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
