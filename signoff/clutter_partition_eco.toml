# The link restart ECO on the base layout's spare cells
include = "signoff/clutter_partition.common.toml"
design = "designs/clutter_partition_eco.json"

[files]
synth = "build/eco/clutter_partition/synth.v"
def = "build/eco/clutter_partition/5_final.def"
gds = "build/eco/clutter_partition/clutter_partition.gds"

[frozen]
start = "build/clutter_partition/5_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the change is wired from spare cells on the base layout's metal layers"

# No cell of the base layout is added, removed, resized or moved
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

[[goal]]
figure = "nets_rerouted"
