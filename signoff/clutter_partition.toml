# The base layout, release 1.2's RTL with spare cells
include = "signoff/clutter_partition.common.toml"
design = "designs/clutter_partition.json"

[files]
synth = "build/clutter_partition/synth.v"
def = "build/clutter_partition/5_final.def"
gds = "build/clutter_partition/clutter_partition.gds"
