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

# Port budgets of the partition, derived from the top's bus plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15
