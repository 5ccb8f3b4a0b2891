# The base layout with spare cells, and the base partition
include = "signoff/presence_engine.common.toml"
design = "design.json"

[files]
synth = "build/presence_engine/synth.v"
def = "build/presence_engine/5_final.def"
gds = "build/presence_engine/presence_engine.gds"

[[macro]]
name = "clutter_partition"
lef = "build/clutter_partition/clutter_partition.lef"
gds = "build/clutter_partition/clutter_partition.gds"
lib = { slow = "build/clutter_partition/clutter_partition_slow.lib", typical = "build/clutter_partition/clutter_partition_typ.lib", fast = "build/clutter_partition/clutter_partition_fast.lib" }
report = "build/signoff/clutter_partition/report.json"
