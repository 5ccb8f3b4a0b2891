include = "signoff/clutter_partition.limits.toml"
design = "designs/clutter_partition.json"
patience = 3

[files]
synth = "build/clutter_partition/synth.v"
def = "build/clutter_partition/5_final.def"
gds = "build/clutter_partition/clutter_partition.gds"

[[mode]]
name = "func"
sdc = ["flow/clutter_partition/clutter_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/clutter_partition/clutter_partition_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
