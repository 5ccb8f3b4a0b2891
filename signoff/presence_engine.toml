include = "signoff/presence_engine.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/presence_engine/synth.v"
def = "build/presence_engine/5_final.def"
gds = "build/presence_engine/presence_engine.gds"

[[mode]]
name = "func"
sdc = ["flow/presence_engine/presence_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/presence_engine/presence_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "clutter_partition"
lef = "build/clutter_partition/clutter_partition.lef"
gds = "build/clutter_partition/clutter_partition.gds"
lib = { slow = "build/clutter_partition/clutter_partition_slow.lib", typical = "build/clutter_partition/clutter_partition_typ.lib", fast = "build/clutter_partition/clutter_partition_fast.lib" }
report = "build/signoff/clutter_partition/report.json"

# Resets of both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
